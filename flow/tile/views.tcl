# ============================================================================
# views.tcl : tile abstract and timing view for one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
read_db $::env(ODB_IN)

# The SDC then leaves the clock port without a driving cell, since
# write_timing_model would add that driver's delay to every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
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
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/neuron_tile.lef
}
