# ============================================================================
# vt_eco.tcl : Vt swaps on a closed, routed database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
read_db $::env(ODB_IN)

set step  $::env(STEP)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------------

# The _SL, _L and _R twins of a cell differ only in their implant layers,
# so a swap keeps the footprint, every pin shape and the wires. A cell moves
# one step a pass; the shares are the measured growth of its arc delay at
# SS for that step (22% and 30%), raised for the slower slew it hands on.
set ladder     {SL L R}
set step_share {SL 0.35 L 0.45}

proc flavour {master} {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    return ""
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return $vt
  }
  return ""
}

proc twin {master vt} {
  regsub {_(R|L|SL)$} $master _$vt
}

# Names as the database holds them, with their escapes
proc db_name {cell} {
  [sta::sta_to_db_inst $cell] getName
}

proc master_of {name} {
  [[$::block findInst $name] getMaster] getName
}

# ----------------------------------------------------------------------------
# Swap list
# ----------------------------------------------------------------------------

# One line a cell: instance, closed master, master now. Every session starts
# from the closed database, so each one has the closed design's timing as
# its baseline.
set closed [dict create]

proc set_flavour {name vt} {
  set master [master_of $name]
  if {![dict exists $::closed $name]} {
    dict set ::closed $name $master
  }
  if {![replace_cell [dict get $::cell_of $name] [twin $master $vt]]} {
    error "$name: [twin $master $vt] does not replace $master"
  }
  if {[twin $master $vt] eq [dict get $::closed $name]} {
    dict unset ::closed $name
  }
}

proc write_swaps {file} {
  set handle [open $file w]
  foreach name [lsort [dict keys $::closed]] {
    puts $handle [list $name [dict get $::closed $name] [master_of $name]]
  }
  close $handle
}

set swaps_in [expr {[info exists ::env(SWAPS_IN)] ? $::env(SWAPS_IN) : ""}]
set listed {}
if {$swaps_in ne ""} {
  set handle [open $swaps_in]
  set listed [split [string trim [read $handle]] "\n"]
  close $handle
}

# ----------------------------------------------------------------------------
# Write step
# ----------------------------------------------------------------------------

# Counts and area by flavour of the standard cells; fill, decaps and taps
# have no flavour here and stay out.
proc mix_table {label masters} {
  set counts {R 0 L 0 SL 0}
  set areas  {R 0.0 L 0.0 SL 0.0}
  set unit [$::block getDbUnitsPerMicron]
  foreach master $masters {
    set vt [flavour $master]
    if {$vt eq ""} continue
    set cell [[ord::get_db] findMaster $master]
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + double([$cell getWidth]) * [$cell getHeight] / $unit / $unit}]
  }
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set area  [expr {[dict get $areas R] + [dict get $areas L] + [dict get $areas SL]}]
  set lines {}
  foreach {name vt} {RVT R LVT L SLVT SL} {
    lappend lines [format "%-8s %-6s %8d %6.1f%% %10.1f %6.1f%%" $label $name [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $areas $vt] [expr {100.0 * [dict get $areas $vt] / $area}]]
  }
  lappend lines [format "%-8s %-6s %8d %7s %10.1f" $label total $total "" $area]
  return $lines
}

if {$step eq "write"} {
  set before {}
  foreach line $listed {
    lassign $line name old new
    dict set before $name $old
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $new]
  }

  # Fill follows the implant of the cell on its left, as filler_placement
  # chose it, where it matched that cell before the swaps.
  set rows {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x $inst]
  }
  set refilled 0
  dict for {y row} $rows {
    set left_old ""
    set left_new ""
    foreach item [lsort -integer -index 0 $row] {
      set inst   [lindex $item 1]
      set master [[$inst getMaster] getName]
      if {[regexp {^TAPCELL} $master]} continue
      if {[regexp {^(FILLER|DECAP).*_(R|L|SL)$} $master -> kind vt]} {
        if {$left_old ne "" && $vt eq $left_old && $left_new ne $left_old} {
          $inst swapMaster [[ord::get_db] findMaster [twin $master $left_new]]
          incr refilled
        }
        continue
      }
      set left_new [flavour $master]
      set left_old $left_new
      if {[dict exists $before [$inst getName]]} {
        set left_old [flavour [dict get $before [$inst getName]]]
      }
    }
  }
  puts "cells swapped: [llength $listed], fill cells following them: $refilled"

  set masters_before {}
  set masters_after {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lappend masters_after $master
    lappend masters_before [expr {[dict exists $before $name] ? [dict get $before $name] : $master}]
  }
  set handle [open $::env(MIX_REPORT) w]
  puts $handle [format "%-8s %-6s %8s %7s %10s %7s" database Vt cells share "area um2" share]
  puts $handle [join [mix_table closed $masters_before] "\n"]
  puts $handle [join [mix_table eco $masters_after] "\n"]
  puts $handle "fill, decap and tap cells left out; [llength $listed] cells swapped, $refilled fill cells follow them"
  close $handle

  write_db $::env(ODB_OUT)
  write_def $::env(DEF_OUT)
  exit
}

# ----------------------------------------------------------------------------
# Timing of the closed design
# ----------------------------------------------------------------------------

# As in sign-off, the parasitics come before the SDC, whose at_mean_arrival
# picks the ports' reference register from the clock arrivals of the moment
# it is read, and every ICG's SE pin is held at 0 before it: with SE at 1
# (scan_en in shift mode) an ICG passes no rising edge in OpenSTA and the
# registers behind it go untimed, while sign-off times them through the
# gate. With ENA not constant the gate passes the clock and its
# clock-to-output arc is the same (flow/top/shift_plan.tcl gives the run
# that showed the reference register's effect on the top's port paths).
read_spef $::env(SPEF)
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
if {[llength $gate_enables]} {
  set_case_analysis 0 $gate_enables
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set cell_of [dict create]
foreach cell [get_cells *] {
  dict set cell_of [db_name $cell] $cell
}

set setup_margin $::env(SETUP_MARGIN)
set hold_margin  $::env(HOLD_MARGIN)
set tolerance    0.05

# Slack in ps of every endpoint under the limit, worst group kept
proc endpoint_slacks {path_delay limit} {
  set result [dict create]
  foreach path_end [find_timing_paths -path_delay $path_delay -slack_max $limit \
                      -group_path_count 100000000 -endpoint_path_count 1] {
    set name  [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $result $name] || $slack < [dict get $result $name]} {
      dict set result $name $slack
    }
  }
  return $result
}

# Slew and capacitance violators, by check and pin
proc electrical_slacks {} {
  set file [file rootname $::env(SUMMARY)]_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 2 > $file
  set handle [open $file]
  set result [dict create]
  set check ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> check]} continue
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      dict set result $check,$pin $slack
    }
  }
  close $handle
  return $result
}

# Worst slack over the path groups. sta::worst_slack is not used, since
# after replace_cell it kept reading the arrival at a scan input that case
# analysis had cut (-571.7 ps against a path of +935.3 ps).
proc worst_path_slack {path_delay} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

# Leakage in W of all cells, and of the macros alone (SRAMs and tiles)
proc leakage {} {
  lindex [sta::design_power [sta::cmd_scene]] 2
}

proc macro_leakage {} {
  lindex [sta::design_power [sta::cmd_scene]] 18
}

set base_setup      [endpoint_slacks max $setup_margin]
set base_hold       [endpoint_slacks min $hold_margin]
set base_electrical [electrical_slacks]
set figures [dict create \
  setup_before [worst_path_slack max] hold_before [worst_path_slack min] \
  leakage_before [leakage] macro_leakage_before [macro_leakage] \
  electrical_before [dict size $base_electrical]]

foreach line $listed {
  lassign $line name old new
  if {[master_of $name] ne $old} {
    error "$name is [master_of $name] in $::env(ODB_IN), not $old"
  }
  set_flavour $name [flavour $new]
}

# ----------------------------------------------------------------------------
# Offenders
# ----------------------------------------------------------------------------

# An endpoint may not fall below its margin, nor below its closed slack
# where that was under the margin already.
proc allowed {baseline name margin} {
  if {[dict exists $baseline $name]} {
    return [expr {min($margin, [dict get $baseline $name]) - $::tolerance}]
  }
  return [expr {$margin - $::tolerance}]
}

proc swapped {cell} {
  dict exists $::closed [db_name $cell]
}

proc arc_delay {cell} {
  set worst 0.0
  foreach edge [concat {*}[get_timing_edges -of_objects $cell]] {
    foreach property {delay_max_rise delay_max_fall} {
      set delay [get_property $edge $property]
      if {[string is double -strict $delay] && $delay > $worst} {
        set worst $delay
      }
    }
  }
  return $worst
}

# Swapped cells on a path, the slowest first, then swapped loads of its nets
# and swapped cells near the other inputs of its cells. OpenSTA gives a pin
# the worst slew of all arcs into it, and a register's setup time follows
# its D pin's slew: in run P14's top ECO, swaps in the cone of another input
# of _30960_ (an OR3x2 before u_result_spine.data_out[60]) raised the slew
# at its output from 40.3 to 41.4 ps and the setup time by 0.2 ps, with no
# swapped cell on the path or on its nets.
proc path_cells {path_end} {
  set on_path {}
  set nets {}
  set path_pins {}
  foreach pin [[$path_end path] pins] {
    lappend path_pins [get_full_name $pin]
  }
  set off_path {}
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock $pin]} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    if {[get_property $pin direction] eq "output"} {
      lappend nets [get_nets -quiet -of_objects $pin]
      if {[sta::sta_to_db_inst $cell] ne "NULL"} {
        foreach input [get_pins -quiet -of_objects $cell -filter "direction==input"] {
          if {[get_full_name $input] ni $path_pins && ![sta::is_clock $input]} {
            lappend off_path $input
          }
        }
      }
    }
    if {[swapped $cell] && [lsearch -exact $on_path $cell] < 0} {
      lappend on_path $cell
    }
  }
  set timed {}
  foreach cell $on_path {
    lappend timed [list $cell [arc_delay $cell]]
  }
  set side {}
  foreach net $nets {
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[swapped $cell] && [lsearch -exact $on_path $cell] < 0 && [lsearch -exact $side $cell] < 0} {
        lappend side $cell
      }
    }
  }
  foreach input $off_path {
    foreach cell [swapped_near $input] {
      if {[lsearch -exact $on_path $cell] < 0 && [lsearch -exact $side $cell] < 0} {
        lappend side $cell
      }
    }
  }
  list [lsort -real -decreasing -index 1 $timed] $side
}

# Swapped cells on a pin's net, else on the nets that feed its driver, up
# to three stages back, since a slew is handed on from stage to stage.
proc swapped_near {pin} {
  set nets [get_nets -quiet -of_objects $pin]
  for {set stage 0} {$stage < 4 && $nets ne ""} {incr stage} {
    set hits {}
    foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects $nets]] {
      if {[sta::sta_to_db_inst $cell] ne "NULL" && [swapped $cell]} {
        lappend hits $cell
      }
    }
    if {$hits ne ""} {
      return $hits
    }
    set drivers [get_cells -quiet -of_objects [get_pins -quiet -of_objects $nets -filter "direction==output"]]
    set nets [get_nets -quiet -of_objects [get_pins -quiet -of_objects $drivers -filter "direction==input"]]
  }
  return {}
}

proc step_back {cell} {
  set name [db_name $cell]
  set now  [flavour [master_of $name]]
  set vt   [lindex $::ladder [expr {[lsearch -exact $::ladder $now] - 1}]]
  set_flavour $name $vt
  dict set ::blocked $name 1
  return $vt
}

# Each round steps back enough swapped cells on every offending path to win
# back its deficit by estimate, then times again. Cells of the latest pass
# go first, so that earlier passes keep what they won.
proc settle {label} {
  set reverted 0
  for {set round 1} {$round <= 40} {incr round} {
    set picks {}
    foreach {path_delay baseline margin} [list max $::base_setup $::setup_margin min $::base_hold $::hold_margin] {
      foreach path_end [find_timing_paths -path_delay $path_delay -slack_max $margin \
                          -group_path_count 100000000 -endpoint_path_count 1] {
        set name  [get_full_name [$path_end pin]]
        set slack [sta::time_sta_ui [$path_end slack]]
        set deficit [expr {[allowed $baseline $name $margin] - $slack}]
        if {$deficit <= 0} continue
        lassign [path_cells $path_end] on_path side
        if {$path_delay eq "min"} {
          foreach item $on_path { lappend picks [lindex $item 0] }
          lappend picks {*}$side
          continue
        }
        set latest {}
        set earlier {}
        foreach item $on_path {
          if {[dict exists $::fresh [db_name [lindex $item 0]]]} {
            lappend latest $item
          } else {
            lappend earlier $item
          }
        }
        set won 0.0
        foreach item [concat $latest $earlier] {
          lassign $item cell delay
          lappend picks $cell
          set won [expr {$won + $delay * 0.4}]
          if {$won >= 1.5 * $deficit + 0.5} break
        }
        if {$on_path eq ""} {
          lappend picks {*}$side
        }
      }
    }
    dict for {key slack} [electrical_slacks] {
      if {[dict exists $::base_electrical $key] && $slack >= [dict get $::base_electrical $key] - $::tolerance} continue
      set pin [sta::find_pin [lindex [split $key ,] 1]]
      if {$pin eq "NULL" || $pin eq ""} continue
      lappend picks {*}[swapped_near $pin]
    }
    set picks [lsort -unique $picks]
    if {$picks eq ""} {
      return $reverted
    }
    foreach cell $picks {
      if {[swapped $cell]} {
        step_back $cell
        incr reverted
      }
    }
    puts "$label round $round: [llength $picks] cells stepped back"
  }
  return $reverted
}

# Offenders left with nothing to step back
proc unresolved {} {
  set count 0
  foreach {path_delay baseline margin} [list max $::base_setup $::setup_margin min $::base_hold $::hold_margin] {
    dict for {name slack} [endpoint_slacks $path_delay $margin] {
      if {$slack < [allowed $baseline $name $margin]} {
        puts "unresolved $path_delay $name $slack ps"
        incr count
      }
    }
  }
  dict for {key slack} [electrical_slacks] {
    if {![dict exists $::base_electrical $key] || $slack < [dict get $::base_electrical $key] - $::tolerance} {
      puts "unresolved electrical $key $slack"
      incr count
    }
  }
  return $count
}

set blocked [dict create]
set fresh [dict create]
set reverted_listed [settle check]

# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

if {$step eq "search"} {
  # Left alone: the clock tree and its sinks, whose pin capacitance the
  # tree was balanced with, and cells the database holds fixed.
  set kept [dict create]
  foreach cell [get_cells *] {
    set name [db_name $cell]
    set vt [flavour [get_property $cell ref_name]]
    if {$vt eq "" || $vt eq "R"} continue
    set reason ""
    if {[[$block findInst $name] isDoNotTouch]} {
      set reason dont_touch
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [get_property $cell ref_name]]} {
      set reason sequential
    } else {
      foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        if {[sta::is_clock $pin]} {
          set reason clock_tree
        }
      }
    }
    if {$reason ne ""} {
      dict set kept $name $reason
    }
  }

  # The tile's views must stand, so every cell from an input to its first
  # register, from the last register to an output, or loading a net on
  # such a path keeps its flavour.
  if {$::env(KEEP_PORT_PATHS)} {
    set sources {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
      }
    }
    set inputs {}
    foreach port [get_ports -filter "direction==input"] {
      if {[get_full_name $port] ni $sources} {
        lappend inputs $port
      }
    }
    set cone [concat [get_fanout -from $inputs -flat -only_cells -trace_arcs all] \
                     [get_fanin -to [all_outputs] -flat -only_cells -trace_arcs all]]
    set port_nets {}
    foreach cell $cone {
      if {[sta::sta_to_db_inst $cell] eq "NULL"} continue
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [get_property $cell ref_name]]} continue
      lappend port_nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    }
    foreach cell [concat $cone [get_cells -quiet -of_objects [get_pins -quiet -of_objects $port_nets]]] {
      if {[sta::sta_to_db_inst $cell] eq "NULL"} continue
      set name [db_name $cell]
      set vt [flavour [get_property $cell ref_name]]
      if {$vt ne "" && $vt ne "R" && ![dict exists $kept $name]} {
        dict set kept $name port_path
      }
    }
  }

  set candidates {}
  foreach cell [get_cells *] {
    set name [db_name $cell]
    set vt [flavour [get_property $cell ref_name]]
    if {$vt eq "" || $vt eq "R" || [dict exists $kept $name]} continue
    lappend candidates $cell
  }
  puts "candidates: [llength $candidates], kept: [dict size $kept]"

  # Passes from a wide to a narrow share of the slack. A pass is chosen on
  # the timing before it and then swapped as one batch.
  foreach factor {8 4 2 1.5 1 0.75} {
    set batch {}
    foreach cell $candidates {
      set name [db_name $cell]
      if {[dict exists $blocked $name]} continue
      set vt [flavour [master_of $name]]
      if {$vt eq "R"} continue
      set slack 1e30
      foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
          set slack $pin_slack
        }
      }
      set cost [expr {[dict get $step_share $vt] * [arc_delay $cell]}]
      if {$slack > 1e20 || $slack - $setup_margin >= $factor * $cost} {
        lappend batch $name [lindex $ladder [expr {[lsearch -exact $ladder $vt] + 1}]]
      }
    }
    set fresh [dict create]
    foreach {name vt} $batch {
      set_flavour $name $vt
      dict set fresh $name 1
    }
    set back [settle "factor $factor"]
    puts "factor $factor: [expr {[llength $batch] / 2}] steps, $back stepped back, [dict size $closed] cells swapped"
  }

  # Closed flavours that stay, by reason
  set reasons [dict create]
  foreach cell [get_cells *] {
    set name [db_name $cell]
    set vt [flavour [get_property $cell ref_name]]
    if {$vt eq ""} continue
    set was [expr {[dict exists $closed $name] ? [flavour [dict get $closed $name]] : $vt}]
    if {$was eq "R"} continue
    if {[dict exists $kept $name]} {
      set why [dict get $kept $name]
    } elseif {$vt eq "R"} {
      set why to_R
    } elseif {[dict exists $blocked $name]} {
      set why [expr {$vt eq $was ? "stepped_back" : "to_L_stepped_back"}]
    } elseif {$vt ne $was} {
      set why to_L_by_slack
    } else {
      set why slack
    }
    dict incr reasons "$was $why"
  }
  set handle [open $::env(REASONS) w]
  puts $handle [format "%-6s %-20s %8s" closed outcome cells]
  foreach key [lsort [dict keys $reasons]] {
    puts $handle [format "%-6s %-20s %8d" {*}$key [dict get $reasons $key]]
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set left [unresolved]
write_swaps $::env(SWAPS_OUT)
dict set figures setup_after [worst_path_slack max]
dict set figures hold_after [worst_path_slack min]
dict set figures leakage_after [leakage]
dict set figures macro_leakage_after [macro_leakage]
dict set figures electrical_after [dict size [electrical_slacks]]
dict set figures swaps [dict size $closed]
dict set figures stepped_back $reverted_listed
dict set figures unresolved $left

set handle [open $::env(SUMMARY) w]
puts $handle [list corner $corner mode $::env(MODE) step $step {*}$figures]
close $handle
puts "summary: [list corner $corner mode $::env(MODE) {*}$figures]"
if {$left > 0} {
  error "$left endpoints or pins lost margin with nothing left to step back"
}
