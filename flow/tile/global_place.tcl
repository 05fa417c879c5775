# ============================================================================
# global_place.tcl : timing-driven global placement of the tile
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(ODB_IN)
read_sdc $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_parasitics

# Pins and taps stay where the floorplan put them.
global_placement -timing_driven -skip_io -density $::env(DENSITY)

estimate_parasitics -placement
report_stage 4_1_global_place
write_db $::env(ODB_OUT)
