# ============================================================================
# repair_timing.tcl : setup repair and placed timing of neuron_engine
# ============================================================================

source [file dirname [info script]]/open_placed.tcl
source [file dirname [info script]]/../report.tcl

# ----------------------------------------------------------------------------
# Setup repair at SS
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement {150 150}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_place
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/4_place_hold.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(OUT_DB)
