# ============================================================================
# floorplan.tcl : tile outline, rows, tracks and taps
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

foreach file $lef_files {
  read_lef $file
}
read_verilog $::env(NETLIST)
link_design neuron_tile

# ----------------------------------------------------------------------------
# Outline from the netlist
# ----------------------------------------------------------------------------

# Instance area as initialize_floorplan -utilization counts it.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set utilization $::env(UTILIZATION)
set aspect      $::env(ASPECT)

# Core of cell_area / utilization, height over width = aspect, rounded up
# to whole sites and rows so that the utilization stays at or below target.
set core_target [expr {$cell_area / $utilization}]
set core_width  [expr {ceil(sqrt($core_target / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]

# Eight rows of margin hold the pins and their access, and keep the core
# on the row and site grid (2.16 um is 40 sites).
set margin      [expr {8 * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set report [open $::env(REPORT_DIR)/floorplan.txt w]
puts $report [format "%-22s %10.3f um2" "cell area" $cell_area]
puts $report [format "%-22s %10.3f" "target utilization" $utilization]
puts $report [format "%-22s %10.3f um2" "core area wanted" $core_target]
puts $report [format "%-22s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-22s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-22s %10.3f" "aspect (h/w)" [expr {$core_height / $core_width}]]
puts $report [format "%-22s %10.3f" "utilization" [expr {$cell_area / ($core_width * $core_height)}]]
puts $report [format "%-22s %10d" "instances" [llength [$block getInsts]]]
close $report

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The kit wants every cell within 30 um of a tap along both wells. Taps
# 25 um apart in every row, staggered, leave at most half that.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R

write_db $::env(ODB_OUT)
