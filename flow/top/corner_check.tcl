# ============================================================================
# corner_check.tcl : one corner of a routed neuron_engine, both modes
# ============================================================================

# Times a routed database on its extraction with one corner loaded, as
# sign-off does, once with the test controls at 0 and once at 1, and writes
# the worst setup and hold slack of each with the three worst endpoints of
# each path group to REPORT. The run records quote it between stages, where
# a stage's own report loads two corners.

source $::env(FLOW_DIR)/common.tcl
read_db $::env(ODB_IN)
# Sign-off reads the parasitics before the SDC, and the SDC's
# at_mean_arrival picks its reference register from the clock arrivals of
# that moment; so does this session (see eco.tcl).
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics

set report $::env(REPORT)
set handle [open $report w]
puts $handle "# [file tail $::env(ODB_IN)] with [file tail $::env(SPEF_IN)], corner $corner, written by flow/top/corner_check.tcl"
close $handle
foreach value {0 1} {
  set_case_analysis $value [get_ports {scan_en test_mode}]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set handle [open $report a]
  puts $handle [format "test controls at %d: setup wns %.1f ps, hold wns %.1f ps" $value $setup $hold]
  close $handle
  report_checks -path_delay min -group_path_count 3 -digits 1 -format end >> $report
  report_checks -path_delay max -group_path_count 3 -digits 1 -format end >> $report
}
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report
puts "corner check written to $report"
