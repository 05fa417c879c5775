# ============================================================================
# corner_report.tcl : slack per corner, skew and insertion delay
# ============================================================================

proc report_corners {stage} {
  set file $::env(REPORT_DIR)/${stage}_corners.txt
  set handle [open $file w]
  puts $handle "stage $stage"
  puts $handle [format "%-6s %12s %12s %12s %12s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    set values {}
    foreach check {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
    }
    puts $handle [format "%-6s %9.1f ps %9.1f ps %9.1f ps %9.1f ps" $corner {*}$values]
  }
  close $handle

  foreach corner {SS FF} {
    report_clock_latency -scenes $corner -digits 1 >> $file
    report_clock_skew -setup -scenes $corner -digits 1 >> $file
    report_clock_skew -hold  -scenes $corner -digits 1 >> $file
  }
  report_checks -path_delay min -scenes FF -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap} -digits 1 >> $file
}
