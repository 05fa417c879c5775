# ============================================================================
# floorplan.tcl : outline, rows and tracks of neuron_engine
# ============================================================================

source [file dirname [info script]]/../common.tcl

foreach lef $lef_files {
  read_lef $lef
}

read_verilog $::env(TOP_NETLIST)
link_design neuron_engine

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Instance area counts the tiles and SRAMs with the standard cells. The core
# is sized for 52% of it at 1.6:1, with its height a multiple of 2.16 um and
# its width of 0.432 um: on those steps rows, sites and the M4 and M5 tracks
# all repeat, so macros can stand flush with the edges with pins on track.
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
set core_height [expr {2.16 * round(sqrt($instance_area / 0.52 / 1.6) / 2.16)}]
set core_width  [expr {0.432 * round(1.6 * $core_height / 0.432)}]
set margin 2.16
puts [format "instance area %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $instance_area $core_width $core_height [expr {100.0 * $instance_area / $core_width / $core_height}]]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]] \
  -site      asap7sc7p5t

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7

report_design_area
write_db $::env(OUT_DB)
