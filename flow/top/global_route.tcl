# ============================================================================
# global_route.tcl : global routing of neuron_engine, repair at SS
# ============================================================================

# SS only, for the reason given in cts.tcl. FF hold was repaired after the
# tree and is judged again on the routed database.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_parasitics

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Each level gives its own adjustments (GRT_ADJUST, pairs of layers and
# the share of their tracks kept back).
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree builder gives its nets double-spaced rules, and with them the
# incremental router stopped during setup repair (GRT-0228, an edge's usage
# at 65534, first seen with leaves of 30 um). The clock nets are routed
# with the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
foreach {layers adjustment} $::env(GRT_ADJUST) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $::env(REPORT_DIR)/5_2_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 5_2_grt_before_repair

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# The wires found by the router are longer than the placement's estimate,
# which breaks a few slews and costs setup behind the clock gates (run T4:
# -18.6 ps and 15 slew failures). Repair runs inside an incremental route, so
# that only the nets it touches are routed again.
# At the top the router then lengthened the long nets over the tiles
# further, and 54 slews ended over the limit from a 10% margin (run P7).
# The margin here is 20%.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
source $::env(FLOW_DIR)/top/hold_modes.tcl
repair_hold_top_modes $::env(HOLD_MARGIN)
legalize

# The incremental router ended once with congestion (GRT-0116) after
# repair. Routing the whole design again cleared it but undid 75 ps of the
# repair (WNS +21.5 to -56.3 ps), so the repaired routes are kept and the
# detailed router takes what overflow is left, which the report gives.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORT_DIR)/5_2_congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_stage 5_2_grt
write_db $::env(ODB_OUT)
