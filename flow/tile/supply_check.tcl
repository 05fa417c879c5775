# ============================================================================
# supply_check.tcl : every supply pin on its net, grid connected
# ============================================================================

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$term getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend unconnected "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins off their net, first [lrange $unconnected 0 4]"
}
puts "supply pins: all on VDD and VSS"

# The grid is judged alone until the cells are legal, since a cell off its
# row touches no rail. Set SUPPLY_CELLS to judge the cells' pins as well.
set grid_mode [expr {[info exists ::env(SUPPLY_CELLS)] ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_mode} message]} {
    error "check_power_grid $net: $message"
  }
}
