# ============================================================================
# slew_plan.tcl : clock pins over the slew limit after the ECO
# ============================================================================

# Reads the finished ECO at TT, where sign-off judges clock slew (60 ps),
# and moves each register clock pin over SLEW_LIMIT to a leaf of the same
# clock gate whose driver lies within 40 um and whose registers keep 10 ps
# below the limit, choosing the leaf whose registers' mean arrival is
# nearest the pin's own. The lines are clock_eco.tcl's (move PIN NET). In
# run P16 the first plan had split a trunk net (net11802, driven by a wire
# buffer) that also clocked one spine register 41 um from its driver, and
# the plan's copies of two leaf drivers then hung on the same net: sign-off
# read 83.7 ps at that register.

source $::env(FLOW_DIR)/common.tcl
read_db $::env(ODB_IN)
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set slew_limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 55.0}]

set plan [open $::env(PLAN_OUT) w]
puts $plan "# clock slew plan of [file tail $::env(ODB_IN)] at $corner, pins over $slew_limit ps, written by flow/top/slew_plan.tcl"

# Register clock pins over the limit, by their net
set over [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set term [$inst findITerm CLK]
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set pin [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
  set slew [get_property $pin slew_max_rise]
  if {$slew > $slew_limit} {
    dict lappend over [$net getName] [list $term $slew]
  }
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# The nearest clock gate above a clock net, or "free"
proc gate_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return free
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver getInst] getName]
    }
    if {![string match BUF* $master]} {
      return free
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return free
    }
  }
  return free
}

# Leaves: buffer-driven nets that clock registers alone, with their
# registers' mean arrival and worst slew
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set arrivals {}
  set worst 0.0
  set leaf 1
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    if {![string match SDFH* [[[$term getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    set pin [get_pins [get_full_name [get_cells [[$term getInst] getName]]]/CLK]
    lappend arrivals [get_property $pin arrival_max_rise]
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  if {!$leaf || [llength $arrivals] == 0} continue
  lassign [[$driver getInst] getLocation] x y
  dict set leaves [$net getName] [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $worst \
    [expr {$x / $unit}] [expr {$y / $unit}] [gate_of $net]]
}

set moves 0
dict for {name entries} $over {
  set net [$block findNet $name]
  set gate [gate_of $net]
  foreach entry $entries {
    lassign $entry term slew
    set inst [$term getInst]
    set pin [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    lassign [$inst getLocation] x y
    set rx [expr {$x / $unit}]
    set ry [expr {$y / $unit}]
    set best ""
    set best_gap 1e18
    dict for {leaf figures} $leaves {
      lassign $figures average worst dx dy leaf_gate
      if {$leaf eq $name || $leaf_gate ne $gate || $worst > $slew_limit - 10.0} continue
      if {abs($dx - $rx) + abs($dy - $ry) > 40.0} continue
      set gap [expr {abs($average - $arrival)}]
      if {$gap < $best_gap} {
        set best_gap $gap
        set best $leaf
        set best_average $average
      }
    }
    set label [$inst getName]/CLK
    if {$best eq ""} {
      puts $plan [format "# %s on %s: %.1f ps at %.1f ps, no leaf of its gate within 40 um, left" $label $name $slew $arrival]
      continue
    }
    puts $plan [format "# %s on %s: %.1f ps at %.1f ps, to %s (registers at %.1f ps)" $label $name $slew $arrival $best $best_average]
    puts $plan "move [list $label] [list $best]"
    incr moves
  }
}
close $plan
puts "slew plan: [dict size $over] clock nets with register pins over $slew_limit ps at TT, $moves pins moved"
