# ============================================================================
# netlist.tcl : the logical netlist of a routed level
# ============================================================================

# write_logical_netlist FILE writes the block's Verilog without the cells
# that have no signal pin (fill, decap, taps). Run as a script, it reads
# ODB_IN and writes NETLIST_OUT.

proc write_logical_netlist {file} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} continue
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $file
}

if {[info exists ::env(NETLIST_OUT)]} {
  read_db $::env(ODB_IN)
  write_logical_netlist $::env(NETLIST_OUT)
}
