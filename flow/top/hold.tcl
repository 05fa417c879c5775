# ============================================================================
# hold.tcl : hold repair of neuron_engine at FF, one corner loaded
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

report_stage 5_1_hold_ff_before
source $::env(FLOW_DIR)/top/hold_modes.tcl
repair_hold_top_modes $::env(HOLD_MARGIN)
legalize
global_connect

estimate_parasitics -placement
report_stage 5_1_hold_ff
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/5_1_hold_ff_paths.txt
write_db $::env(ODB_OUT)
