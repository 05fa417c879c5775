# ============================================================================
# export.tcl : abstract, netlist and extracted wires of a level
# ============================================================================

read_db $::env(ODB_IN)
set block  [ord::get_db_block]
set design [$block getName]
if {$design ne $::env(DESIGN)} {
  error "$::env(ODB_IN) holds $design, not $::env(DESIGN)"
}
set out $::env(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $out/$design.lef

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/netlist.tcl
write_logical_netlist $out/$design.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, so they take the
# platform's values from setRC.tcl (kohm there, ohm in the database).
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $handle]
close $handle
foreach {-> layer kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
}

# The kit has one rule set, so each corner's file holds the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(CORNERS) {
  write_spef $out/${design}_$corner.spef
}
