# ============================================================================
# open_nets.tcl : stop when a signal net that joins two pins has no wires
# ============================================================================

# Sourced by eco.tcl after its route. A net with a single pin (a port that
# nothing reads) has no wires and passes.
proc check_open_nets {} {
  set open_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open_nets [$net getName]
    }
  }
  if {[llength $open_nets] > 0} {
    error "open_nets: [llength $open_nets] nets have no wires after the route, first [lrange $open_nets 0 4]"
  }
  puts "open_nets: every net of two pins or more has wires"
}
