# ============================================================================
# detail_place.tcl : legal placement, setup repair and Vt recovery at SS
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(ODB_IN)
read_sdc $::env(SDC)
set_dont_use $dont_use
set_parasitics

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_3_detail_place

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

repair_timing -setup -repair_tns 100

# ----------------------------------------------------------------------------
# Vt recovery
# ----------------------------------------------------------------------------

# ABC maps for delay, so most SLVT cells sit on paths with 200 ps or more
# to spare. The SLVT cells with the most slack go back to RVT until SLVT is
# at the share asked for, then repair restores the margin where needed.
# Vt flavours share one footprint, so no cell moves.
set ranked {}
foreach inst [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set slack 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  lappend ranked [list $slack $inst]
}
set ranked [lsort -real -decreasing -index 0 $ranked]

set total  [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_*"]]
set excess [expr {[llength $ranked] - int($::env(SLVT_SHARE) * $total)}]
foreach entry [lrange $ranked 0 [expr {$excess - 1}]] {
  set inst [lindex $entry 1]
  replace_cell $inst [regsub {_SL$} [get_property $inst ref_name] _R]
}
puts "Vt recovery: [expr {max($excess, 0)}] of [llength $ranked] SLVT cells to RVT"

# RVT cells drive less, so slew and capacitance are repaired again before
# the margin is restored, with the test controls released as in
# repair_design.tcl.
estimate_parasitics -placement
repair_design_all
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Final legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
optimize_mirroring
# New buffers join the supply rules stored with the grid.
global_connect

# Legal cells sit on the rails, so their supply pins are judged too.
set ::env(SUPPLY_CELLS) 1
source $::env(FLOW_DIR)/tile/supply_check.tcl

estimate_parasitics -placement
report_stage 4_place
write_db $::env(ODB_OUT)
