# ============================================================================
# global_route.tcl : global routing and timing on its parasitics
# ============================================================================

source $::env(FLOW_DIR)/tile/corners.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/tile/corner_report.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_parasitics

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# At the platform's flat 0.25 the placed tile used 48% of M2 and 55% of M3,
# against 19% of M4 and 23% of M5, and needed extra passes to clear local
# overflow. More of M2 and M3 is kept back for pin access and less of the
# upper layers, which moves about a tenth of the lower demand up.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2    0.35
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M6 0.15

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $::env(REPORT_DIR)/5_2_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 5_2_grt
report_corners 5_2_grt
write_db $::env(ODB_OUT)
