# ============================================================================
# clock_plan.tcl : clock nets of the routed neuron_engine that the ECO mends
# ============================================================================

# Reads the routed top at one corner and writes the clock edits that the
# ECO's first session makes (clock_eco.tcl), one per line:
#
#   split NET MASTER X Y PIN...   a copy of NET's driver at (X, Y) um, fed
#                                 like it, takes PIN... off NET
#   move PIN NET                  the clock pin of a register, leaf
#                                 driver or clock gate goes to NET
#   swap INST MASTER              a leaf driver takes a faster flavour
#   delay NET MASTER              a buffer MASTER below NET's driver takes
#                                 every pin of NET
#
# At TT, where sign-off judges clock slew (60 ps), a leaf whose registers
# see more than SLEW_LIMIT is split along its long side. Run P9 had leaves
# of 4 and 5 AXI address registers spread over 131 um of one column (88.8 ps)
# and leaves of 23 to 31 registers over 80 to 97 um (61.4 ps). A copy of the
# driver, fed from the same net, keeps the registers at their depth, where a
# buffer below the leaf would make them 20 to 30 ps later.
#
# At SS, where the port registers spread most, a register on a port path
# clocked more than SKEW_LIMIT after the port registers' mean moves to the
# nearest leaf of its own clock gate whose registers are clocked near that
# mean. In run P9 seven row_port.beat_data registers were 63.5 ps late
# against sign-off's 62.5 ps.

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
set slew_limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 52.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 45.0}]
# A late port register moves to a leaf whose driver lies within MOVE_RANGE
# (um). The moved pin's wire is not timed at TT here, so the last session
# moves none (0): in run P16 its seven moves, up to 57 um, put nine pins of
# clknet_leaf_18_clk_regs over sign-off's clock slew limit (77.6 ps).
set move_range [expr {[info exists ::env(MOVE_RANGE)] ? $::env(MOVE_RANGE) : 60.0}]
report_worst_slack -max -digits 1

set plan [open $::env(PLAN_OUT) w]
set over 0
puts $plan "# clock ECO plan of [file tail $::env(ODB_IN)] at $corner, written by flow/top/clock_plan.tcl"

proc location {term} {
  lassign [[$term getInst] getLocation] x y
  return [list [expr {$x / $::unit}] [expr {$y / $::unit}]]
}

# With MEASURE at signoff, a register's clock time is the midpoint of its
# early and late arrivals, and the port registers are judged against the
# mean of all the clock's registers (mean_clock_arrival, which the SDC
# loads), with the registers on the scan ports' paths among them, since
# the scan ports keep their budgets in the functional mode. That is
# how sign-off counts port skew. Otherwise the time is the late arrival
# and the reference the port registers' own mean, which read P16's row
# port at +20 ps where sign-off read +58.9 ps.
set signoff_measure [expr {[info exists ::env(MEASURE)] && $::env(MEASURE) eq "signoff"}]
proc clock_time {pin} {
  if {$::signoff_measure} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  return [get_property $pin arrival_max_rise]
}

proc sta_pin {term} {
  return [get_pins [get_full_name [get_cells [[$term getInst] getName]]]/[[$term getMTerm] getName]]
}

# Register clock pins of the design, by their net
proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm CLK]
    if {[$term getNet] ne "NULL"} {
      lappend pins $term
    }
  }
  return $pins
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Slew, at TT
# ----------------------------------------------------------------------------

if {$corner eq "TT"} {
  set worst [dict create]
  foreach term [register_clock_pins] {
    set slew [get_property [sta_pin $term] slew_max_rise]
    set net [$term getNet]
    if {$slew > $slew_limit} {
      dict set worst [$net getName] $slew
    }
  }
  set splits 0
  dict for {name slew} $worst {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts $plan "# $name: slew [format %.1f $slew] ps, driven by no buffer, left"
      continue
    }
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend sinks [concat [location $term] [list $term]]
      }
    }
    set xs [lsort -real [lmap s $sinks {lindex $s 0}]]
    set ys [lsort -real [lmap s $sinks {lindex $s 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set span [expr {max($width, $height)}]
    set groups [expr {max(2, int(ceil($span / 40.0)))}]
    set groups [expr {min($groups, [llength $sinks])}]
    # Cut the sinks, sorted along the long side, at the widest gaps
    set sorted [lsort -real -index $axis $sinks]
    set gaps {}
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      lappend gaps [list $index [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]]
    }
    # Gaps under 10 um are not cut: the registers beside each other share a
    # copy.
    set wide {}
    foreach gap $gaps {
      if {[lindex $gap 1] >= 10.0} {
        lappend wide $gap
      }
    }
    set wide [lsort -real -decreasing -index 1 $wide]
    if {[llength $wide] == 0} {
      set wide [list [lindex [lsort -real -decreasing -index 1 $gaps] 0]]
    }
    set cuts [lsort -integer [lmap gap [lrange $wide 0 [expr {$groups - 2}]] {lindex $gap 0}]]
    set start 0
    set parts {}
    foreach cut [concat $cuts [list [llength $sorted]]] {
      lappend parts [lrange $sorted $start [expr {$cut - 1}]]
      set start $cut
    }
    # The part nearest the driver stays on the net
    lassign [location $driver] dx dy
    set keep 0
    set best 1e18
    for {set index 0} {$index < [llength $parts]} {incr index} {
      foreach sink [lindex $parts $index] {
        set distance [expr {abs([lindex $sink 0] - $dx) + abs([lindex $sink 1] - $dy)}]
        if {$distance < $best} {
          set best $distance
          set keep $index
        }
      }
    }
    puts $plan [format "# %s: slew %.1f ps, %d sinks over %.1f x %.1f um, driver %s at (%.1f, %.1f)" \
      $name $slew [llength $sinks] $width $height [[$driver getInst] getName] $dx $dy]
    for {set index 0} {$index < [llength $parts]} {incr index} {
      if {$index == $keep} continue
      set part [lindex $parts $index]
      set cx [expr {[tcl::mathop::+ {*}[lmap s $part {lindex $s 0}]] / [llength $part]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap s $part {lindex $s 1}]] / [llength $part]}]
      set pins [lmap s $part {set term [lindex $s 2]; list [[$term getInst] getName]/[[$term getMTerm] getName]}]
      puts $plan [format "split %s %s %.3f %.3f %s" [list $name] [[[$driver getInst] getMaster] getName] $cx $cy [join $pins " "]]
      incr splits
    }
  }
  puts "clock plan: [dict size $worst] leaves over $slew_limit ps at TT, $splits copies of their drivers"
}

# ----------------------------------------------------------------------------
# Port registers, at SS
# ----------------------------------------------------------------------------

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

proc sequential {inst} {
  return [regexp {^(SDFH|DFF|fakeram|neuron_tile|ICG)} [[$inst getMaster] getName]]
}

if {$corner eq "SS"} {
  # Registers on a port's path: the first sequential cells after each input
  # and before each output, as sign-off counts them for port skew. Clocks,
  # resets and the test controls are left out.
  set port_registers [dict create]
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {$name in {clk axi_clk rst_n axi_rst_n scan_en test_mode}} continue
    if {!$signoff_measure && [string match scan_* $name]} continue
    set front [list [$port getNet]]
    set seen [dict create]
    while {[llength $front] > 0} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$port getIoType] eq "INPUT"} {
          if {![$term isInputSignal]} continue
          if {[sequential $inst]} {
            dict set port_registers [$inst getName] $name
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
              lappend front [$other getNet]
            }
          }
        } else {
          if {![$term isOutputSignal]} continue
          if {[sequential $inst]} {
            dict set port_registers [$inst getName] $name
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] ne "CLOCK"} {
              lappend front [$other getNet]
            }
          }
        }
      }
    }
  }

  # Leaves: nets that clock registers, with their registers' mean arrival
  set leaves [dict create]
  foreach term [register_clock_pins] {
    set net [$term getNet]
    dict lappend leaves [$net getName] [clock_time [sta_pin $term]]
  }

  set late_leaves [dict create]
  foreach clock {clk axi_clk} {
    set entries {}
    dict for {name port} $port_registers {
      set inst [$block findInst $name]
      set term [$inst findITerm CLK]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
      set pin [sta_pin $term]
      if {[get_full_name [get_property $pin clocks]] ne $clock} continue
      lappend entries [list $term [clock_time $pin]]
    }
    if {[llength $entries] == 0} continue
    set mean [expr {[tcl::mathop::+ {*}[lmap e $entries {lindex $e 1}]] / [llength $entries]}]
    if {$signoff_measure} {
      set mean [mean_clock_arrival $clock]
    }
    puts $plan [format "# %s: %d port registers, mean arrival %.1f ps%s" $clock [llength $entries] $mean \
      [expr {$signoff_measure ? " (all registers, midpoints of early and late)" : ""}]]

    # Check of a finished ECO: every port register within CHECK_LIMIT
    if {[info exists ::env(CHECK_LIMIT)]} {
      foreach entry [lsort -real -decreasing -index 1 $entries] {
        lassign $entry term arrival
        set offset [expr {$arrival - $mean}]
        if {abs($offset) > $::env(CHECK_LIMIT)} {
          puts $plan [format "over %s %.1f %+.1f" [[$term getInst] getName] $arrival $offset]
          incr over
        }
      }
      continue
    }

    # A leaf whose port registers are clocked more than SKEW_LIMIT before
    # the mean gets a buffer of its driver's cell below that driver, which
    # then drives the leaf's wire, so that its registers come one stage
    # later. In run P10 after its ECO, sign-off read the 84 port registers
    # of the spike queue (skid_data, spike_data, step_number) 68 to 73.5 ps
    # before the mean of clk's port registers at SS, against 62.5 ps; on the
    # route's extraction here they were 51 ps before it, which the late rule
    # alone did not look at. The buffer's delay is taken as the driver's own
    # on the routed wires, and a leaf whose latest port register would then
    # pass SKEW_LIMIT after the mean is left.
    set early [dict create]
    foreach entry $entries {
      lassign $entry term arrival
      dict lappend early [[$term getNet] getName] [expr {$arrival - $mean}]
    }
    dict for {name offsets} $early {
      set first [tcl::mathfunc::min {*}$offsets]
      set last [tcl::mathfunc::max {*}$offsets]
      if {$first >= -$skew_limit} continue
      set net [$block findNet $name]
      set driver [driver_of $net]
      if {$driver eq ""} {
        puts $plan [format "# %s: port registers %+.1f ps from the mean, no cell drives it, left" $name $first]
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set in [get_pins [get_full_name [get_cells [$inst getName]]]/A]
      set delay [expr {[get_property [sta_pin $driver] arrival_max_rise] - [get_property $in arrival_max_rise]}]
      if {$last + $delay > $skew_limit} {
        puts $plan [format "# %s: port registers %+.1f to %+.1f ps from the mean, a %s (%.1f ps) would make the last too late, left" \
          $name $first $last $master $delay]
        continue
      }
      puts $plan [format "# %s: port registers %+.1f to %+.1f ps from the mean, a %s below its driver adds about %.1f ps" \
        $name $first $last $master $delay]
      puts $plan "delay [list $name] $master"
    }
    foreach entry $entries {
      lassign $entry term arrival
      if {$arrival - $mean <= $skew_limit} continue
      set net [$term getNet]
      set gate [gate_of $net]
      lassign [location $term] rx ry
      set best ""
      set best_cost 1e18
      dict for {leaf arrivals} $leaves {
        if {$leaf eq [$net getName]} continue
        set average [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {abs($average - $mean) > 20.0} continue
        set other [$block findNet $leaf]
        set driver [driver_of $other]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {[gate_of $other] ne $gate} continue
        lassign [location $driver] dx dy
        set cost [expr {abs($dx - $rx) + abs($dy - $ry)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $leaf
          set best_average $average
        }
      }
      set pin [[$term getInst] getName]/[[$term getMTerm] getName]
      if {$best eq "" || $best_cost > $move_range} {
        puts $plan [format "# %s at %.1f ps (%+.1f): no leaf of its gate near the mean within %.0f um" $pin $arrival \
          [expr {$arrival - $mean}] $move_range]
        dict lappend late_leaves $clock [$net getName]
        continue
      }
      puts $plan [format "# %s at %.1f ps (%+.1f), to %s (%.1f ps) %.1f um away" $pin $arrival \
        [expr {$arrival - $mean}] $best $best_average $best_cost]
      puts $plan "move [list $pin] [list $best]"
    }
  }

  # A late register with no leaf of its gate near the mean keeps its leaf,
  # whose driver takes a faster flavour of the same footprint, so that no
  # cell moves. In run P10 the leaf of u_row_port.beat_data[0..2] hung
  # below three wire buffers, 62.9 ps after the mean. Each flavour is timed
  # here on the routed wires, the first that brings the leaf's registers
  # within SKEW_LIMIT of the mean is kept, and the mean is taken again.
  # Latest port register of a leaf against the mean of its clock's port
  # registers, as timed now
  proc leaf_offset {clock net} {
    set entries {}
    dict for {register port} $::port_registers {
      set term [[[ord::get_db_block] findInst $register] findITerm CLK]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
      set pin [sta_pin $term]
      if {[get_full_name [get_property $pin clocks]] ne $clock} continue
      lappend entries [list [$term getNet] [clock_time $pin]]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap e $entries {lindex $e 1}]] / [llength $entries]}]
    if {$::signoff_measure} {
      set mean [mean_clock_arrival $clock]
    }
    set worst -1e18
    foreach entry $entries {
      if {[lindex $entry 0] eq $net} {
        set worst [expr {max($worst, [lindex $entry 1] - $mean)}]
      }
    }
    return [list $worst $mean]
  }

  set hoists [dict create]
  dict for {clock names} $late_leaves {
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF\S+_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
        puts $plan "# $name: driver $master has no faster flavour"
        dict set hoists $name [list $clock [lindex [leaf_offset $clock $net] 0]]
        continue
      }
      set cell [get_cells [get_full_name [get_cells [$inst getName]]]]
      set chosen ""
      foreach faster [lrange {R L SL} [expr {[lsearch {R L SL} $flavour] + 1}] end] {
        replace_cell $cell [get_lib_cells $stem$faster]
        lassign [leaf_offset $clock $net] worst mean
        puts $plan [format "# %s: driver as %s%s, its port registers %+.1f ps from the mean %.1f ps" \
          $name $stem $faster $worst $mean]
        set chosen $stem$faster
        if {$worst <= $skew_limit} break
      }
      puts $plan "swap [list [$inst getName]] $chosen"
      if {$worst > $skew_limit} {
        dict set hoists $name [list $clock $worst]
      }
    }
  }

  # A leaf still late with its fastest driver takes its clock from higher
  # up the tree: its driver (or the clock gate that drives it) is fed from
  # the net above the buffer that feeds it now, which saves that buffer's
  # delay. The saving is read on the routed wires as the buffer's input to
  # the driver's input, and buffers are skipped until the leaf comes within
  # SKEW_LIMIT, never past a clock gate or the clock's root.
  dict for {name entry} $hoists {
    lassign $entry clock worst
    set net [$block findNet $name]
    set driver [driver_of $net]
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set clock_term [$inst findITerm CLK]
    } else {
      set clock_term [$inst findITerm A]
    }
    set feed [$clock_term getNet]
    set saved 0.0
    set levels 0
    while {$worst - $saved > $skew_limit && $levels < 3} {
      set above [driver_of $feed]
      if {$above eq ""} break
      set buffer [$above getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} break
      set upper [[$buffer findITerm A] getNet]
      if {$upper eq "NULL" || [llength [$upper getBTerms]] > 0} break
      set saved [expr {[get_property [sta_pin $clock_term] arrival_max_rise] - \
                       [get_property [sta_pin [$buffer findITerm A]] arrival_max_rise]}]
      set feed $upper
      incr levels
    }
    if {$levels == 0} {
      puts $plan [format "# %s: %+.1f ps from the mean with its fastest driver, no buffer above it to skip, left" $name $worst]
      continue
    }
    puts $plan [format "# %s: %+.1f ps from the mean with its fastest driver, %s fed from %s saves about %.1f ps" \
      $name $worst [[$clock_term getInst] getName] [$feed getName] $saved]
    puts $plan "move [list [[$clock_term getInst] getName]/[[$clock_term getMTerm] getName]] [list [$feed getName]]"
  }
}
close $plan
if {[info exists ::env(CHECK_LIMIT)] && $over > 0} {
  error "port skew: $over port registers more than $::env(CHECK_LIMIT) ps from their clock's mean, listed in $::env(PLAN_OUT)"
}
