# ============================================================================
# eco.tcl : port buffers and slew repair on the routed tile
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/corner_report.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach scene {SS FF} {
  read_spef -corner $scene $::env(SPEF_IN)
}

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# Cells of the routed tile as they are
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------

# Setup repair removed the floorplan's buffer on 21 inputs (run T5), which
# left a register's D pin on a port and one slew of 353 ps. Every input that
# reaches logic other than a buffer gets one beside its pin again.
set port_buffer BUFx4_ASAP7_75t_R
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {$name eq "clk"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads {}
  set bare 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    lappend loads [get_pins [get_full_name [get_cells [$inst getName]]]/[[$term getMTerm] getName]]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set label [regsub -all {\W+} $name _]
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [lindex $loads 0]] \
    -load_pins $loads -location [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]] \
    -buffer_name port_buffer_$label
  incr added
}
puts "port buffers added: $added"

# ----------------------------------------------------------------------------
# Output port buffers
# ----------------------------------------------------------------------------

# The scan flops have only QN, so 65 outputs were driven by the INVx1 or
# INVx2 that restores the polarity, wherever it sat. At the top, u_tile1's
# rec_out_valid so drove 12.4 fF at a slew of 145 ps, and the top's first
# buffer took 60 ps on it in flat timing against 41 ps through the view
# (run P7). Every output now leaves from a buffer beside its pin.
set port_driver BUFx6f_ASAP7_75t_R
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver ""
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [[$term getInst] getMaster]
    } elseif {[$term isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "" && [string match BUF* [$driver getName]]} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set label [regsub -all {\W+} $name _]
  insert_buffer -buffer_cell $port_driver -net [get_nets [$net getName]] -load_pins [get_ports $name] \
    -location [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]] \
    -buffer_name port_driver_$label
  incr added
}
puts "output port buffers added: $added"

# ----------------------------------------------------------------------------
# Slew, setup and hold
# ----------------------------------------------------------------------------

# Extracted wires where they exist; the new nets are short
repair_design_all
# Setup repair keeps the port buffers, which it removed once before.
repair_timing -setup -repair_tns 100 -setup_margin 0 -skip_buffer_removal
repair_hold_modes $::env(HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Legal placement of the new cells
# ----------------------------------------------------------------------------

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Nets on a new, resized or moved cell lose their wires and are routed again
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      odb::dbWire_destroy $wire
      incr touched
      break
    }
  }
}
puts "nets rerouted: $touched"
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and extract
# ----------------------------------------------------------------------------

# Every signal and clock net is routed again from its guides (eco_route.tcl
# with route_all at 1), the touched nets from their new ones. Routed only
# where it had touched nets, against the wires that it kept, the ECO of the
# build of 2026-12-23 stopped in its second pass on a pin without an access
# point (DRT-1231, the SE pin of g_lane[0].u_lane.g_slot[0].acc_v[1], a flop
# that the ECO had not changed). Its whole route in the same session then
# stopped moving at 501 violations (411 of them M1 and M2 spacing between
# clock nets and the rails), while the same database, routed whole from its
# guides in a session of its own, ended with 0 violations after six passes.
source $::env(FLOW_DIR)/eco_route.tcl
eco_detailed_route $::env(REPORT_DIR)/5_4_eco_drc.rpt $::env(REPORT_DIR)/5_4_eco_route.log 1

# The clean-up rounds of the top's ECO; a violation left stops the stage,
# with the database written for its diagnosis (the stage of that build had
# passed its 501 violations on to the tile's views).
set violations [eco_clean_up $::env(REPORT_DIR)/5_4_eco_drc.rpt]
write_db $::env(ODB_OUT)
check_antennas -report_file $::env(REPORT_DIR)/5_4_eco_antennas.rpt
puts "drc violations after the ECO: $violations"
if {$violations > 0} {
  error "eco.tcl: $violations routing violations left after the ECO's clean-up rounds"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
foreach scene {SS FF} {
  read_spef -corner $scene $::env(SPEF_OUT)
}
report_stage 5_4_eco
report_corners 5_4_eco
