# ============================================================================
# open_placed.tcl : database, constraints and parasitics for a place stage
# ============================================================================

source [file dirname [info script]]/../common.tcl

read_db $::env(IN_DB)
read_sdc $::env(TOP_SDC)
set_parasitics

# Repair uses no cell that synthesis barred, and no clock gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
