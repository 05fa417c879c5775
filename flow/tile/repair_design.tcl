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

# The functional constraints hold scan_en at 0, and repair_design leaves a
# constant net alone, so the enable of every scan flop would stay one
# unbuffered net. It is released for the repair and held again after it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# New buffers join the supply rules stored with the grid.
global_connect
report_stage 4_2_repair_design
write_db $::env(ODB_OUT)
