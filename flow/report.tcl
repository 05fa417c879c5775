# ============================================================================
# report.tcl : timing, area and Vt reports after a stage
# ============================================================================

# Cells per Vt, taps and fill left out
proc report_vt_mix {file} {
  set counts {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} continue
    dict incr counts $vt
    incr total
  }
  set handle [open $file w]
  puts $handle [format "%-6s %8s %7s" Vt cells share]
  foreach {name vt} {RVT R LVT L SLVT SL} {
    set count [dict get $counts $vt]
    puts $handle [format "%-6s %8d %6.1f%%" $name $count [expr {100.0 * $count / max($total, 1)}]]
  }
  puts $handle [format "%-6s %8d" total $total]
  close $handle
}

# Setup paths, slack summary, area and Vt mix of a stage
proc report_stage {stage} {
  set directory $::env(REPORT_DIR)
  set handle [open $directory/$stage.txt w]
  puts $handle "stage $stage, corner $::corner"
  puts $handle [format "%-12s %10.1f ps" wns [sta::worst_slack -max]]
  puts $handle [format "%-12s %10.1f ps" tns [sta::total_negative_slack -max]]
  puts $handle [format "%-12s %10d" violations [sta::endpoint_violation_count max]]

  # Standard cells over the core, as initialize_floorplan counts it
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $handle [format "%-12s %10.1f um2" "cell area" $cell_area]
  puts $handle [format "%-12s %10.1f %%" utilization [expr {100.0 * $cell_area / $core_area}]]
  close $handle

  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $directory/$stage.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $directory/$stage.txt
  report_vt_mix $directory/${stage}_vt_mix.txt
}
