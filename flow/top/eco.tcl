# ============================================================================
# eco.tcl : repair of the routed neuron_engine, one corner a session
# ============================================================================

# FF repairs hold alone; SS then repairs slew, capacitance, setup and SS
# hold, keeping every buffer. Each round reroutes the nets it touched and
# extracts again, so the next round and sign-off read the wires as they are.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(ODB_IN)

# The parasitics come before the SDC, as in sign-off. The SDC times the
# clocked ports against the register nearest the mean clock arrival
# (at_mean_arrival), chosen from the arrivals at the moment it is read;
# read before the extraction, it chose by the clock tree without wires. In
# the release build's first run that session chose
# u_dispatch_spine.data_out[15], whose clock arrives at 641.9 ps at SS with
# the wires, while sign-off chose u_dispatch_spine.data_out[124] at
# 575.1 ps; the shift-mode plan then found no port path under its margin,
# and sign-off read s_axi_wdata[14] to u_axi_regs.write_data[14] at
# -23.6 ps. The reference stays the one chosen here for the session, while
# this session's repairs move the arrivals by a few ps at most (the clock
# tree's cells are not touched).
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# A session's reports carry its stage name (STAGE, by default from the corner)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_4_eco_[string tolower $corner]"}]
set block [ord::get_db_block]
report_stage ${stage}_before
report_check_types -max_slew -max_capacitance -violators > $::env(REPORT_DIR)/${stage}_electrical_before.txt

# Cells of the routed top as they are, and the nets that have no wires
# (ports that nothing reads)
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    set unrouted_before([$net getName]) 1
  }
}

global_route -start_incremental

# The first session mends the clock leaves and the input ports found by
# clock_plan.tcl before it repairs hold, so that hold is repaired on them.
set ::eco_nets {}
if {[info exists ::env(CLOCK_PLAN)]} {
  source $::env(FLOW_DIR)/top/clock_eco.tcl
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired to SETUP_MARGIN (ps). P10's SS session, at a margin of
# 0, stopped at +0.06 ps before its route, and routing the repaired nets
# moves a path's slack by several ps either way.
#
# repair_design is not run here: its buffers go on nets that it times
# without wires, and in P11 it left a BUFx2 on 29.9 fF of wire ahead of an
# OR3x2 (150 ps of slew, 193.4 ps of delay) on the tile-1 path to the result
# spine. A pin over its limit on the extracted wires gets a BUFx12f of its
# own instead (eco_buffer_slews), and a resized cell's slew is timed on its
# net's wires.
source $::env(FLOW_DIR)/top/eco_edits.tcl

# The first session moves the cells that move_plan.tcl found off their
# setup paths, before it repairs hold and routes every net again, so that
# the SS session repairs setup on their routed wires.
if {[info exists ::env(MOVE_PLAN)]} {
  eco_move_cells $::env(MOVE_PLAN)
}

# Setup is sized before the slew buffers go in: their new nets have no
# wires in this session (EST-0027, wire load models), and in run P14 the
# SS session that put them in first then found no endpoint under its
# 25 ps margin, although the tile-1 path to u_result_spine.data_out[60]
# read -29.7 ps before it; the path kept its placement BUFx2 (place6844,
# 25.9 fF) and read -15.8 ps after the route.
if {$corner eq "SS"} {
  # Only sizes, flavours and pin swaps: a net that the resizer makes, splits
  # or merges has no extracted wires and no estimate in this session (SPEF
  # and placement estimates cannot be mixed here, EST-0104), so it is timed
  # without wire. In run P11 the SS session's clones and buffers repaired
  # the window paths to +10.5 ps, which read -77.4 ps after the route; on
  # the FF session's database, removing one buffer of that path read
  # +55.0 ps against -66.6 ps. A resized cell keeps its net's wires.
  # Pins are not swapped: a swapped pin is not the node of its net's
  # extracted wire, so the net was timed without it. In run P14 a swap
  # moved the 36.7 fF wire of that tile-1 path from _30960_/C to
  # _30960_/A; the session then read the path over its margin and left
  # place6844 at BUFx2, and after the route _30960_/A read 342.6 ps of
  # slew and the path -25.4 ps.
  repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN) \
    -skip_buffer_removal -skip_buffering -skip_gate_cloning -skip_pin_swap
  unset_case_analysis [get_ports {scan_en test_mode}]
  eco_buffer_slews $::env(REPORT_DIR)/${stage}_slew_buffers.txt $::env(SLEW_MARGIN)
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  # Tile inputs whose slew would make the tile's view optimistic, on paths
  # near their limit (eco_edits.tcl)
  eco_buffer_tile_inputs $::env(REPORT_DIR)/${stage}_tile_inputs.txt \
    $::env(TILE_INPUT_SLACK) $::env(TILE_INPUT_SLEW)
}

# Flat timing reads hold 4 to 6 ps worse than a level alone, so hold is
# repaired to HOLD_MARGIN, above that gap, in the functional mode. A second
# repair with the test controls at 1 on the functional SDC, which P10 and
# P11 made in their first FF session, protected setup only in that view:
# in both runs it put seven buffers in series on u_axi_regs.window_target's
# output, which feeds the SRAMs' write data and the command bridge, and 194
# and 211 functional paths from that register missed setup at SS after the
# ECO. Sign-off's shift mode is timed with its own SDC by shift_plan.tcl,
# and the sessions after the first buffer the endpoints that it lists.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
if {[info exists ::env(SHIFT_PLAN)]} {
  eco_shift_hold $::env(SHIFT_PLAN) $::env(SHIFT_MARGIN) $::env(SETUP_MARGIN)
}

# ----------------------------------------------------------------------------
# Legal placement of the new cells
# ----------------------------------------------------------------------------

# Only new, resized and moved cells move: a cell that kept its footprint
# (its master, or another flavour of it) and its place is locked
proc eco_kept {name inst} {
  upvar before before
  if {![info exists before($name)]} {
    return 0
  }
  lassign $before($name) master location
  return [expr {[eco_footprint $master] eq [eco_footprint [[$inst getMaster] getName]] &&
                $location eq [$inst getLocation]}]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[eco_kept $name $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Nets on a new, resized or moved cell lose their wires and are routed again.
# A cell that only took another flavour keeps its nets' wires: in run P14
# the SS session's four flavour swaps on the tile-1 path to
# u_result_spine.data_out[60] rerouted their nets, and the BUFx16f
# wire9763 then drove 30.5 fF against 27.3 fF before.
# The resizer has already taken the wires off the nets that it split for a
# buffer, so a net that had wires and has none now counts as touched too
# (run P10's check session counted 0 of its 20 buffers' 40 nets and kept a
# database with those nets unrouted).
set touched 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed_cells
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {![info exists unrouted_before([$net getName])] &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr touched
    }
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set name [$inst getName]
    if {![eco_kept $name $inst]} {
      odb::dbWire_destroy $wire
      incr touched
      break
    }
  }
}
foreach net [lsort -unique $::eco_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts "cells added: [expr {[llength [$block getInsts]] - [array size before]}], cells new, resized or moved: $changed_cells, nets rerouted: $touched"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and extract
# ----------------------------------------------------------------------------

# The ECO's route, its fallback and its clean-up rounds (eco_route.tcl)
source $::env(FLOW_DIR)/eco_route.tcl

# The FF session of P8 ended with 123 violations, 87 of them M2 shorts
# between new hold-buffer nets and old wires that the router kept. Both
# sides of every violation left by the session before are routed again.
set cleared_in 0
if {[info exists ::env(DRC_IN)]} {
  set cleared_in [clear_violations $::env(DRC_IN)]
  puts "nets cleared from the previous session's violations: $cleared_in"
}

# A session that changed nothing keeps the routed database and its
# extraction as they are.
if {$changed_cells == 0 && $touched == 0 && $cleared_in == 0 && [llength $::eco_nets] == 0} {
  puts "no cell or wire changed: the routed database and its extraction are kept"
  write_db $::env(ODB_OUT)
  file copy -force $::env(SPEF_IN) $::env(SPEF_OUT)
  report_stage $stage
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORT_DIR)/${stage}_electrical.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/${stage}_hold.txt
  exit
}

# With ROUTE_ALL at 1 (the first session, which adds the most cells), every
# signal and clock net is routed again from its guides: the nets that the
# session touched from their new ones, the others from the route's. In run
# P14 that session first routed only its 2,684 touched nets against the
# wires that it kept: the router's first pass read 2,044 violations, and it
# stopped three times in its third pass on a pin without an access point
# (DRT-1231) of a net that the session had not touched. Each start after
# such a stop began and ended about 190 violations above the one before it
# (2,044, 2,248, 2,436 and 2,625 after the first pass; 199, 387 and 576 in
# the third), and the fourth start's 576 (370 of them M2 shorts between new
# buffers' nets and kept wires) did not move in two more passes nor after
# their nets were cleared and routed again. Routed from its guides, the
# session ended with none in 17 minutes.
#
# A whole route moves every net's wire, though: after P14's SS session had
# routed everything again, four pins read 346.6 to 426.6 ps of slew on nets
# that it had not touched (the worst 316.5 ps before), and hold at FF moves
# by several ps. The later sessions, which add a few hundred cells at most,
# route only the nets that they touched, and fall back to a whole route if
# the router stops on a pin without an access point (eco_route.tcl).
set route_all [expr {[info exists ::env(ROUTE_ALL)] && $::env(ROUTE_ALL)}]
eco_detailed_route $::env(REPORT_DIR)/${stage}_drc.rpt $::env(REPORT_DIR)/${stage}_route.log $route_all

# A session followed by another (CLEANUP_HANDOFF at 1) hands on the
# violations that a clean-up round could not reduce.
set drc_report $::env(REPORT_DIR)/${stage}_drc.rpt
eco_clean_up $drc_report [expr {[info exists ::env(CLEANUP_HANDOFF)] && $::env(CLEANUP_HANDOFF)}]

# Every net that joins two pins or more has wires now
source $::env(FLOW_DIR)/top/open_nets.tcl
check_open_nets
write_db $::env(ODB_OUT)

set violations [count_violations $drc_report]
puts "drc violations after the ECO: $violations"
if {$violations > 0 && !([info exists ::env(CLEANUP_HANDOFF)] && $::env(CLEANUP_HANDOFF))} {
  error "the last ECO session left $violations routing violations (${stage}_drc.rpt)"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
read_spef $::env(SPEF_OUT)
report_stage $stage
report_check_types -max_slew -max_capacitance -violators > $::env(REPORT_DIR)/${stage}_electrical.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORT_DIR)/${stage}_hold.txt
