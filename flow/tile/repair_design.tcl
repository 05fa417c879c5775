# ============================================================================
# repair_design.tcl : slew, capacitance and fanout repair after placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(ODB_IN)
read_sdc $::env(SDC)
set_dont_use $dont_use
set_parasitics

estimate_parasitics -placement
repair_design

# New buffers join the supply rules stored with the grid.
global_connect
report_stage 4_2_repair_design
write_db $::env(ODB_OUT)
