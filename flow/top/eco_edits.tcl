# ============================================================================
# eco_edits.tcl : targeted edits of the top's ECO sessions
# ============================================================================

# Sourced by eco.tcl. Each procedure returns the number of cells it added.

# A pin name as the timer prints it, found exactly; a name that is no
# cell's pin is looked up as a port of the top (the timer prints a port by
# its name alone)
proc eco_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    return $pin
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    return $port
  }
  error "eco_edits: pin or port $name not found"
}

# The location (um) of a net's driver: its cell's origin, or the port's pin
proc eco_driver_location {db_net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach term [$db_net getITerms] {
    if {[$term isOutputSignal]} {
      set location [[$term getInst] getLocation]
      return [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    }
  }
  foreach term [$db_net getBTerms] {
    set box [$term getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  error "eco_edits: net [$db_net getName] has no driver"
}

# ----------------------------------------------------------------------------
# Slew on long wires
# ----------------------------------------------------------------------------

# Run P10's SS session left 14 pins over the slew limit after its
# repair_design (worst 440.3 ps against 320 ps), each on a net that the
# session did not change: a two-input AO22x2, the largest of its kind,
# driving 52.6 fF of routed wire to a tile's input pin 100 ps away. From
# run P11 on, a net with a pin over its slew or capacitance limit got a
# BUFx12f at its driver, which then drove the wire (below, where the buffer
# goes now). Until the route, the timer still
# gives the driver's net the old wire, so the session's own report of such
# a net is not its result; the extraction after the route is.
#
# Pins within MARGIN (ps) of their slew limit count as over it. In run P12,
# _46840_/Y (an AO22x2 into a tile) read under the limit before the SS
# session and 320.005 ps in sign-off after it, on a net that the session had
# not changed: routing the nets around it moves a slew by a few ps. The
# tighter limit, a design-wide set_max_transition, holds for the selection
# only; OpenSTA takes the lower of it and a pin's own limit.
#
# A tile's input pin has the cell library's limit in the tile's views. In
# run P13, whose views had none, the design-wide limit listed 193 such pins
# (up to 1,652.9 ps on u_tile6/param_data[7]), and a buffer at their nets'
# drivers left the long wire behind it as it was. In run P14 a BUFx12f at
# the driver also made a standard cell's input worse where the driver was
# already a strong buffer: wire10955, a BUFx16f, drove 45.1 fF to
# wire10954/A at 316.5 ps, and the BUFx12f put after it drove the same wire
# at 426.6 ps. So every input pin over the limit, a block's or a cell's,
# gets a BUFx12f of its own part-way along the wire, halfway between the
# driver and the pin and outside every block, which drives that pin alone;
# the driver then sees the first half of the wire. An output pin or a port
# over its limit, none of whose net's input pins is listed (a capacitance
# miss), gets a BUFx12f at its driver as before.
proc eco_block_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return $boxes
}

# A point moved out of any block that it lies in, to 2 um beyond the
# block's nearest edge (blocks do not touch)
proc eco_outside_blocks {x y boxes} {
  set clearance 2.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set moves [list [list [expr {$x - $x1}] [expr {$x1 - $clearance}] $y] \
                    [list [expr {$x2 - $x}] [expr {$x2 + $clearance}] $y] \
                    [list [expr {$y - $y1}] $x [expr {$y1 - $clearance}]] \
                    [list [expr {$y2 - $y}] $x [expr {$y2 + $clearance}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
    break
  }
  return [list $x $y]
}

proc eco_buffer_slews {report margin} {
  set limit 320.0
  set_max_transition [expr {$limit - $margin}] [current_design]
  report_check_types -max_slew -max_capacitance -violators > $report
  set_max_transition $limit [current_design]
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set block [ord::get_db_block]
  set driver_nets {}
  set load_pins {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [eco_pin $name]
    if {[get_ports -quiet $name] ne ""} {
      set db_net [[$block findBTerm $name] getNet]
      set is_load 0
    } else {
      set term [sta::sta_to_db_pin $pin]
      set db_net [$term getNet]
      set is_load [$term isInputSignal]
    }
    if {$db_net eq "NULL" || [$db_net getSigType] in {CLOCK POWER GROUND}} continue
    if {$is_load} {
      lappend load_pins $name
      set listed([$db_net getName]) 1
    } else {
      lappend driver_nets $db_net
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set boxes [eco_block_boxes]
  set added 0
  foreach name [lsort -unique $load_pins] {
    set pin [eco_pin $name]
    set term [sta::sta_to_db_pin $pin]
    set db_net [$term getNet]
    lassign [eco_driver_location $db_net] dx dy
    set box [$term getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set location [eco_outside_blocks [expr {($dx + $px) / 2.0}] [expr {($dy + $py) / 2.0}] $boxes]
    puts "eco_buffer_slews: input pin $name, slew [get_property $pin slew_max], buffer at $location"
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name slew_buffer_$added -net_name slew_net_$added
    incr added
  }
  set load_buffers $added
  set driven 0
  foreach db_net [lsort -unique $driver_nets] {
    if {[info exists listed([$db_net getName])]} continue
    set location [eco_driver_location $db_net]
    set net [get_nets -quiet [$db_net getName]]
    if {[llength $net] != 1} {
      error "eco_edits: net [$db_net getName] not found by the timer"
    }
    puts "eco_buffer_slews: net [$db_net getName], buffer at its driver $location"
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net $net -location $location \
      -buffer_name slew_buffer_$added -net_name slew_net_$added
    incr added
    incr driven
  }
  puts "eco_buffer_slews: [llength [lsort -unique $load_pins]] input pins and $driven other nets over their limit, $added buffers ($load_buffers part-way to input pins)"
  return $added
}

# ----------------------------------------------------------------------------
# Slew at the tiles' inputs on paths near their limit
# ----------------------------------------------------------------------------

# The tile's timing view gives each data input a scalar setup and hold
# constraint, written with no slew at the pin, while the first cells behind
# the pin (the tile's hold buffers, BUFx2) slow down with the slew that the
# top hands them. On run P15's first ECO database, flat timing read
# u_dispatch_spine.data_out[86] to u_tile5/rec_data_q[50] at -1.2 ps at SS,
# where the view read +66.8 ps: a NOR2x1 drove u_tile5/rec_in_data[50] at
# 232.8 ps, and the tile's first hold buffer took 94.0 ps, against 36.9 to
# 39.6 ps for the three behind it. Of the 880 data inputs of the tiles that
# pin was the only one under 150 ps of setup slack at SS; 295 had more than
# 100 ps of slew, all with more than 150 ps of slack.
#
# Each tile input with under SLACK_LIMIT (ps) of setup slack and over
# SLEW_LIMIT (ps) of slew at this session's corner gets a BUFx12f of its
# own part-way along its wire, as eco_buffer_slews places them, so that the
# view's constraint holds near the slew it was written at.
proc eco_buffer_tile_inputs {report slack_limit slew_limit} {
  set block [ord::get_db_block]
  set boxes [eco_block_boxes]
  set dbu [$block getDbUnitsPerMicron]
  set listed {}
  set examined 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == neuron_tile"] -filter "direction == input"] {
    set term [sta::sta_to_db_pin $pin]
    set db_net [$term getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] in {CLOCK POWER GROUND}} continue
    set slew [get_property $pin slew_max]
    set slack [get_property $pin slack_max]
    # An untimed pin (a constant, or one with no path) reads as infinite
    if {![string is double -strict $slew] || ![string is double -strict $slack] || abs($slack) > 1e6} continue
    incr examined
    if {$slack < $slack_limit && $slew > $slew_limit} {
      lappend listed [list [get_full_name $pin] $slew $slack]
    }
  }
  if {$examined == 0} {
    error "eco_buffer_tile_inputs: no timed tile input pin"
  }
  set handle [open $report w]
  puts $handle "# tile input pins under $slack_limit ps of setup slack and over $slew_limit ps of slew, of $examined timed, written by eco_buffer_tile_inputs"
  set added 0
  foreach row $listed {
    lassign $row name slew slack
    set pin [eco_pin $name]
    set term [sta::sta_to_db_pin $pin]
    set db_net [$term getNet]
    lassign [eco_driver_location $db_net] dx dy
    set box [$term getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set location [eco_outside_blocks [expr {($dx + $px) / 2.0}] [expr {($dy + $py) / 2.0}] $boxes]
    puts $handle [format "%s slew %.1f slack %.1f buffer at %.3f %.3f" $name $slew $slack {*}$location]
    puts "eco_buffer_tile_inputs: $name, slew $slew, slack $slack, buffer at $location"
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pin -location $location \
      -buffer_name tile_input_buffer_$added -net_name tile_input_net_$added
    incr added
  }
  puts $handle "buffers $added"
  close $handle
  puts "eco_buffer_tile_inputs: $added of $examined tile input pins buffered"
  return $added
}

# ----------------------------------------------------------------------------
# Shift-mode hold on port paths
# ----------------------------------------------------------------------------

# Reads the plans of shift_plan.tcl, one for each corner, and puts before
# each listed pin the most buffers that any corner asks for: the margin
# less the slack, over the smallest delay of the buffer at that corner. A
# pin whose functional setup slack at this session's corner would not keep
# SETUP_KEEP (ps) after twice those buffers' delay, at the largest buffer
# delay of any plan, is left and printed; sign-off's shift mode judges it.
proc eco_shift_hold {plans margin setup_keep} {
  set largest 0.0
  foreach plan $plans {
    set handle [open $plan]
    set text [read $handle]
    close $handle
    if {![regexp -line {^buffer (\S+) ([0-9.]+)$} $text -> cell delay]} {
      error "eco_edits: $plan has no buffer line"
    }
    if {![regexp -line {^planned [0-9]+ unplanned [0-9]+ missed [0-9]+$} $text]} {
      error "eco_edits: $plan is not complete"
    }
    foreach {line pin slack} [regexp -all -inline -line {^unplanned (\S+) (-[0-9.]+) from \S+$} $text] {
      puts "eco_shift_hold: [file tail $plan] lists a shift-mode miss from a register, left to the functional hold repair: $pin $slack ps"
    }
    set largest [expr {max($largest, $delay)}]
    foreach {-> pin slack} [regexp -all -inline -line {^endpoint (\S+) ([-0-9.]+) from \S+$} $text] {
      set count [expr {int(ceil(($margin - $slack) / $delay))}]
      if {![info exists need($pin)] || $need($pin) < $count} {
        set need($pin) $count
      }
    }
  }
  set added 0
  set skipped 0
  foreach pin_name [lsort [array names need]] {
    set pin [eco_pin $pin_name]
    set slack [get_property $pin slack_max]
    if {$slack - $need($pin_name) * $largest * 2 < $setup_keep} {
      puts "eco_shift_hold: $pin_name keeps [format %.1f $slack] ps of setup, too little for $need($pin_name) buffers, left"
      incr skipped
      continue
    }
    # An output port: P14's shift plan at TT listed spike_data[15] (+2.0 ps
    # from its spike queue register). The buffers go in series at the port,
    # between the net's driver and the port, if the port is the net's only
    # load; a net that also feeds cells is left and printed.
    if {[get_ports -quiet $pin_name] ne ""} {
      set block [ord::get_db_block]
      set bterm [$block findBTerm $pin_name]
      set db_net [$bterm getNet]
      set loads 0
      foreach term [$db_net getITerms] {
        if {[$term isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$db_net getBTerms]] != 1} {
        puts "eco_shift_hold: port $pin_name shares its net with $loads cell inputs, left"
        incr skipped
        continue
      }
      set box [$bterm getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      for {set i 0} {$i < $need($pin_name)} {incr i} {
        # The port keeps its net's name, now driven by the new buffer
        insert_buffer -buffer_cell $cell -net [get_nets [[$bterm getNet] getName]] -location $location \
          -buffer_name shift_hold_$added -net_name shift_hold_net_$added
        incr added
      }
      continue
    }
    # At the pin itself: run P12 put these buffers at the cell's origin,
    # which for an SRAM's data input is its lower-left corner, away from
    # the pin: shift_hold_22017681 stood 84 um (Manhattan) from its pin,
    # wd_in[89] of u_current1, whose driver is 3 um from that pin. It drove
    # 25.1 fF of wire back to the pin in 143.9 ps at SS. Nine SRAM inputs
    # missed setup by up to 56.2 ps, and two drivers' nets, stretched to
    # reach such buffers, gave four pins 326 to 349 ps of slew.
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    for {set i 0} {$i < $need($pin_name)} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name shift_hold_$added -net_name shift_hold_net_$added
      incr added
    }
  }
  puts "eco_shift_hold: [array size need] pins, $added buffers of $cell, $skipped pins left for their setup"
  return $added
}

# ----------------------------------------------------------------------------
# Cells moved back onto their setup paths
# ----------------------------------------------------------------------------

# Reads the plan of move_plan.tcl and puts each listed cell at its point;
# the legalizer then takes it to the nearest free site. Returns the number
# of cells moved.
proc eco_move_cells {plan} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $plan]
  set text [read $handle]
  close $handle
  if {![regexp -line {^endpoints [0-9]+ moved ([0-9]+)$} $text -> planned]} {
    error "eco_edits: $plan is not complete"
  }
  set moved 0
  foreach line [split $text "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "endpoints *" $line]} continue
    if {![regexp {^move (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> name x y]} {
      error "eco_edits: $plan has an unknown line '$line'"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_edits: $plan names no cell of the design, $name"
    }
    puts "eco_move_cells: $name from [$inst getLocation] to ($x, $y) um"
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {$moved != $planned} {
    error "eco_edits: $plan plans $planned moves and lists $moved"
  }
  puts "eco_move_cells: $moved cells moved"
  return $moved
}

# A cell's master without its threshold-voltage flavour: the kit's flavours
# of a cell share its footprint, its pins and their shapes
proc eco_footprint {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
  return $base
}
