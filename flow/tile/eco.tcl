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

# The touched nets against the kept wires, with a whole route if the router
# stops on a pin without an access point (eco_route.tcl): the tile's ECO of
# the build of 2026-12-23 stopped so on the SE pin of
# g_lane[0].u_lane.g_slot[0].acc_v[1] in its second pass.
source $::env(FLOW_DIR)/eco_route.tcl
eco_detailed_route $::env(REPORT_DIR)/5_4_eco_drc.rpt $::env(REPORT_DIR)/5_4_eco_route.log 0
write_db $::env(ODB_OUT)
check_antennas -report_file $::env(REPORT_DIR)/5_4_eco_antennas.rpt

set violations 0
if {[file exists $::env(REPORT_DIR)/5_4_eco_drc.rpt]} {
  set handle [open $::env(REPORT_DIR)/5_4_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "drc violations after the ECO: $violations"

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
foreach scene {SS FF} {
  read_spef -corner $scene $::env(SPEF_OUT)
}
report_stage 5_4_eco
report_corners 5_4_eco
