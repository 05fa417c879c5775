# ============================================================================
# shift_plan.tcl : shift-mode hold endpoints of the routed top, one corner
# ============================================================================

# The ECO's sessions time the functional SDC. Sign-off's shift mode has a
# constraint file of its own, in which axi_clk is not defined and every
# clocked port is timed against the core registers' mean clock arrival, so
# that its port-to-register hold paths are seen only here. In run P10 after
# the SS session, 29 paths from s_axi_* into the register block missed hold
# in that mode by up to 35.2 ps at SS (the register block's clock arrives
# about 120 ps after the core registers' mean there).
#
# This session times the database on its extraction with the shift SDC and
# one corner loaded, and lists each endpoint under HOLD_MARGIN (ps) whose
# worst hold path starts at an input port, with the smallest delay of a
# delay buffer at this corner, measured on the hold buffers already in the
# design. The next ECO session puts that many buffers before each listed
# pin (eco.tcl). Endpoints whose path starts at a register are listed as
# not planned, since a buffer before such a pin also slows its functional
# paths. Those are left to the next session's functional hold repair,
# which mends them where the same path misses there too (on P10 after the
# FF session, the one such miss at FF, -2.4 ps into u_param_loader, was the
# functional miss on the same path); the plan counts those under 0, and the
# next session prints them.

source $::env(FLOW_DIR)/common.tcl
read_db $::env(ODB_IN)

# The parasitics come before the SDC, as in sign-off, since the SDC's
# at_mean_arrival picks the ports' reference register from the clock
# arrivals of the moment it is read (see eco.tcl).
read_spef $::env(SPEF_IN)

# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, which then
# leaves every register behind the divider's gate and the slot gates
# untimed in this mode, while sign-off times them. With SE at 0 in its
# place the gate passes the clock, since ENA is not constant, and its
# clock-to-output arc is the same. On P10 after the SS session this view
# found s_axi_wdata[19] to u_axi_regs.write_data[19] at -32.5 ps, where
# sign-off read -35.2 ps; without it the path was not timed.
#
# It is set before the SDC, so that the registers behind the gates count in
# the mean that picks the reference register, as they do in sign-off. On
# the release build's first top ECO database, set after the SDC (and with
# the SDC before the parasitics) it gave u_dispatch_spine.data_out[15] as
# the reference and +43.2 ps on the path above at SS; set before, with the
# parasitics first, it gives sign-off's u_dispatch_spine.data_out[124] and
# sign-off's -23.59 ps; parasitics first but the gates set after gave a
# third register and -6.7 ps.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics

set margin $::env(HOLD_MARGIN)

# With PLAN_REGISTERS at 1, endpoints whose path starts at a register are
# planned too: after a session's functional hold repair, what stays under
# the margin in this mode is this mode's own.
set plan_registers [expr {[info exists ::env(PLAN_REGISTERS)] && $::env(PLAN_REGISTERS)}]
set buffer_cell BUFx2_ASAP7_75t_R

# The smallest delay of a hold buffer of that cell, rise or fall, at this
# corner, over the first 200 hold buffers that are timed
set smallest 1e18
set sampled 0
foreach inst [get_cells -quiet hold*] {
  if {[get_property [get_property $inst liberty_cell] name] ne $buffer_cell} continue
  set name [get_full_name $inst]
  set in [get_pins $name/A]
  set out [get_pins $name/Y]
  foreach edge {rise fall} {
    set a [get_property $in arrival_min_$edge]
    set y [get_property $out arrival_min_$edge]
    # An untimed pin reads as infinite
    if {![string is double -strict $a] || ![string is double -strict $y] ||
        abs($a) > 1e6 || abs($y) > 1e6} continue
    set smallest [expr {min($smallest, $y - $a)}]
  }
  if {[incr sampled] >= 200} break
}
if {$sampled == 0 || $smallest >= 1e17 || $smallest <= 0} {
  error "shift_plan: no timed $buffer_cell hold buffer to measure"
}

set handle [open $::env(PLAN_OUT) w]
puts $handle "# [file tail $::env(ODB_IN)] with [file tail $::env(SPEF_IN)], [file tail $::env(SDC)], corner $corner, hold margin $margin ps, written by flow/top/shift_plan.tcl"
puts $handle [format "buffer %s %.1f" $buffer_cell $smallest]
set planned 0
set unplanned 0
set missed 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max [expr {$margin * 1.0}]] {
  set pin [get_property $path endpoint]
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  set pin_name [get_full_name $pin]
  set start_name [get_full_name $start]
  if {[get_property $start is_port] || $plan_registers} {
    puts $handle [format "endpoint %s %.1f from %s" $pin_name $slack $start_name]
    incr planned
  } else {
    puts $handle [format "unplanned %s %.1f from %s" $pin_name $slack $start_name]
    incr unplanned
    if {$slack < 0} {
      incr missed
    }
  }
}
puts $handle "planned $planned unplanned $unplanned missed $missed"
close $handle
puts "shift plan: $planned endpoints planned, $unplanned not planned ($missed of them under 0), buffer delay [format %.1f $smallest] ps"

