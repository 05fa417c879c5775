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

# The functional constraints hold scan_en and test_mode at 0, and
# repair_design leaves a constant net alone, so the enable of every scan flop
# and the reset bypass select would stay unbuffered. Both are released for
# the repair and held again after it.
repair_design_all

# New buffers join the supply rules stored with the grid.
global_connect
report_stage 4_2_repair_design
write_db $::env(ODB_OUT)
