# ============================================================================
# final.tcl : fill, final database and DEF for the stream-out
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
read_db $::env(ODB_IN)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# A gap takes the implant of the cells beside it, so fill is offered in
# every Vt flavour.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

write_db $::env(ODB_OUT)
write_def $::env(DEF_OUT)
