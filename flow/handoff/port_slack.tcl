# ============================================================================
# port_slack.tcl : worst setup and hold slack at each port
# ============================================================================

# One line for each port and check with a timed path: port, direction,
# check, slack in ps and the register at the path's other end.
proc write_port_slacks {file ports} {
  set handle [open $file w]
  puts $handle "# port  direction  check  slack_ps  other_end"
  foreach port $ports {
    set name      [get_full_name $port]
    set direction [get_property $port direction]
    foreach {side check} {max setup min hold} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        set far endpoint
      } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        set far startpoint
      }
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if {$slack in {INF -INF}} continue
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set other [get_full_name [get_property $path $far]]
        }
      }
      if {$worst ne ""} {
        puts $handle [format "%-20s %-7s %-6s %10.2f  %s" $name $direction $check $worst $other]
      }
    }
  }
  close $handle
}
