# ============================================================================
# move_plan.tcl : cells of the routed neuron_engine that the ECO moves
# ============================================================================

# Reads the routed top at SS and writes the cells that the ECO's first
# session moves (eco_move_cells in eco_edits.tcl), one per line:
#
#   move INST X Y     the cell goes to (X, Y) um, where the legalizer puts
#                     it on the nearest free site
#
# A setup path under MARGIN (ps) is walked stage by stage. A cell whose
# path input and path output both lie far from it, so that the path runs
# out to the cell and back (a detour of more than DETOUR_MIN um, Manhattan,
# against the straight line from its driver to its load), goes to the
# middle of that line together with the single-load buffers and inverters
# that follow it on the path. The cell's other inputs then reach further:
# each must keep MARGIN after WIRE_COST (ps/um) times the length that it
# gains, or nothing moves.
#
# In run P14 the path from u_tile1/rec_out_valid to
# u_result_spine.data_out[60] left the spine at (351.4, 154.7) um for an
# AO32x1 (_30959_) and its BUFx2 (place6844) at (356.6, 34.0), 120 um to the
# south by the register block, whose other inputs came from there with 280
# to 500 ps of slack, and returned to an OR3x2 in the spine at
# (360.9, 163.9). The two wires took 86 and 69 ps, the BUFx2 drove 37 fF at
# 186 ps of slew, and the ECO's halfway slew buffer took 68 ps more: the
# path signed off at +7.7 ps and read -1.6 ps flat.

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

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set margin     $::env(SETUP_MARGIN)
set detour_min [expr {[info exists ::env(DETOUR_MIN)] ? $::env(DETOUR_MIN) : 40.0}]
set wire_cost  [expr {[info exists ::env(WIRE_COST)] ? $::env(WIRE_COST) : 1.0}]
report_worst_slack -max -digits 1

set plan [open $::env(PLAN_OUT) w]
puts $plan "# move plan of [file tail $::env(ODB_IN)] at $corner, written by flow/top/move_plan.tcl"
puts $plan "# setup margin $margin ps, detour over $detour_min um, $wire_cost ps/um on other inputs"

# Centre (um) of a pin's shapes, or of its cell if it has none; of a port's
proc pin_point {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} {
    set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
  }
  if {$term eq "NULL"} {
    error "move plan: no pin or port [get_full_name $pin]"
  }
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The driver pin of a net (an output of a cell or block, or an input port)
proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return $pin
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
    return $port
  }
  return ""
}

# A standard cell that may move: placed, not a block, not sequential, in no
# placement region
proc movable {cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} { return 0 }
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} { return 0 }
  if {[$master isSequential] || [$inst getGroup] ne "NULL" || [$inst getRegion] ne "NULL"} { return 0 }
  return 1
}

proc single_input {cell} {
  return [expr {[llength [get_pins -quiet -of_objects $cell -filter "direction==input"]] == 1}]
}

# The paths are read into names first: a slack query later in the loop
# updates the timing and leaves the paths' objects behind (OpenROAD stopped
# on signal 11 in sta::Path::vertex)
set paths {}
foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                    -group_path_count 1000 -endpoint_path_count 1] {
  # The data path alone, from the startpoint's output on (the path lists
  # its pins from the endpoint back)
  set names {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if {![sta::is_clock $pin]} {
      lappend names [get_full_name $pin]
    }
  }
  lappend paths [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] $names]
}

set endpoints 0
set moved {}
foreach path $paths {
  lassign $path endpoint slack names
  incr endpoints
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "move plan: no pin or port $name"
    }
    lappend pins $pin
  }
  # Stages: an input pin on the path followed by its cell's output
  set stages {}
  for {set index 1} {$index < [llength $pins] - 1} {incr index} {
    set in  [lindex $pins $index]
    set out [lindex $pins [expr {$index + 1}]]
    if {[get_property $in direction] ne "input" || [get_property $out direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $in]
    if {$cell eq "" || [get_full_name [get_cells -quiet -of_objects $out]] ne [get_full_name $cell]} continue
    lappend stages [list $cell $in $out [expr {$index - 1}] [expr {$index + 2}]]
  }
  set count [llength $stages]
  for {set s 0} {$s < $count} {incr s} {
    lassign [lindex $stages $s] cell in out driver_index load_index
    if {![movable $cell] || [dict exists $moved [get_full_name $cell]]} continue
    set here [pin_point $out]
    set from [pin_point [lindex $pins $driver_index]]
    # The group: the cell and the single-load, single-input cells after it
    set group [list $cell]
    set last $s
    while {$last + 1 < $count} {
      lassign [lindex $stages $last] -> -> last_out
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $last_out] -filter "direction==input"]
      lassign [lindex $stages [expr {$last + 1}]] next_cell next_in
      if {[llength $loads] != 1 || ![single_input $next_cell] || ![movable $next_cell]} break
      lappend group $next_cell
      incr last
    }
    lassign [lindex $stages $last] -> -> last_out -> last_load_index
    if {$last_load_index >= [llength $pins]} continue
    set to [pin_point [lindex $pins $last_load_index]]
    set detour [expr {[distance $from $here] + [distance $here $to] - [distance $from $to]}]
    if {$detour <= $detour_min} continue
    set target [list [expr {([lindex $from 0] + [lindex $to 0]) / 2.0}] \
                     [expr {([lindex $from 1] + [lindex $to 1]) / 2.0}]]
    # The first cell's other inputs reach further
    set ok 1
    set notes {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
      if {[get_full_name $pin] eq [get_full_name $in] || [sta::is_clock $pin]} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set gain [expr {max(0.0, [distance [pin_point $driver] $target] - [distance [pin_point $driver] $here])}]
      set pin_slack [get_property $pin slack_max]
      lappend notes "[get_full_name $pin] [format %.1f $pin_slack] ps +[format %.1f $gain] um"
      if {$pin_slack - $wire_cost * $gain < $margin} {
        set ok 0
      }
    }
    set names [lmap c $group {get_full_name $c}]
    puts $plan "# $endpoint [format %.1f $slack] ps: $names at\
                [format {(%.1f, %.1f)} {*}$here] between [format {(%.1f, %.1f)} {*}$from] and\
                [format {(%.1f, %.1f)} {*}$to], detour [format %.1f $detour] um; other inputs: [join $notes {, }]"
    if {!$ok} {
      puts $plan "# left: an other input would keep less than $margin ps"
      continue
    }
    foreach c $group {
      puts $plan [format "move %s %.3f %.3f" [get_full_name $c] {*}$target]
      dict set moved [get_full_name $c] 1
    }
    set s $last
  }
}
puts $plan "endpoints $endpoints moved [dict size $moved]"
close $plan
puts "move plan: $endpoints endpoints under $margin ps, [dict size $moved] cells to move"
