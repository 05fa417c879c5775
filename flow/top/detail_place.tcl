# ============================================================================
# detail_place.tcl : electrical repair and legal placement of neuron_engine
# ============================================================================

source [file dirname [info script]]/open_placed.tcl

# The spine group has done its work in global placement. The detailed
# placer stalled with it in place (no result after 15 min, against 70 s
# without), so its members are released; the region stays for the checks.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H
estimate_parasitics -placement
# The functional constraints hold scan_en and test_mode at 0, and
# repair_design leaves a constant net alone, so the enable of every scan flop
# and the reset bypass select would stay unbuffered. Both are released for
# the repair and held again after it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# Repair buffers can land over a tile or in a blocked channel, up to half a
# tile (60 um) from the nearest row, beyond the default search of 27 um.
detailed_placement -max_displacement {150 150}
optimize_mirroring
check_placement -verbose

write_db $::env(OUT_DB)
