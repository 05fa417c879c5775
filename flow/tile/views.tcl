# ============================================================================
# views.tcl : tile abstract and timing view for one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
read_db $::env(ODB_IN)

# The SDC then leaves the clock port without a driving cell.
set ::timing_view 1
read_sdc $::env(SDC)
set_parasitics
estimate_parasitics -placement

set views $::env(VIEW_DIR)
write_timing_model -library_name neuron_tile_$corner -cell_name neuron_tile $views/neuron_tile_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/neuron_tile.lef
}
