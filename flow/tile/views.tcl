# ============================================================================
# views.tcl : tile abstract and timing view for one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
read_db $::env(ODB_IN)

# write_timing_model adds a driving cell's delay to every arc that starts
# at its port, and the top drives each pin with cells of its own. The SDC
# leaves the clock port without one when ::timing_view is set, and the data
# inputs' driving cells are dropped here while it is read (they made the
# input arcs 6 to 60 ps off at SS and up to 20 ps at FF).
set ::timing_view 1
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell
set_propagated_clock [all_clocks]

# Routed wires where the tile has them, estimates otherwise
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_parasitics
  estimate_parasitics -placement
}

set views $::env(VIEW_DIR)
write_timing_model -library_name neuron_tile_$corner -cell_name neuron_tile $views/neuron_tile_$corner.lib

# Inputs carry the cell library's slew limit (view_limits.tcl)
source $::env(FLOW_DIR)/view_limits.tcl
limit_input_slews $views/neuron_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/neuron_tile.lef
}

# ----------------------------------------------------------------------------
# Register insertion delay
# ----------------------------------------------------------------------------

# The view's clock tree arcs span every sink, clock gates included, and
# their mean put the tile's registers 55 ps after the top's (run P7). The
# top's tree aims at the registers' own mean, written here per corner.
set total 0.0
set count 0
set early 1e18
set late -1e18
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  set total [expr {$total + $arrival}]
  set early [expr {min($early, $arrival)}]
  set late  [expr {max($late, $arrival)}]
  incr count
}
if {$count == 0} {
  error "no register clock pin is timed"
}
set handle [open $views/neuron_tile_${corner}_insertion.txt w]
puts $handle [format "registers %d\nmean %.1f\nmin %.1f\nmax %.1f" $count [expr {$total / $count}] $early $late]
close $handle
