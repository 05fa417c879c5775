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
# Scan outputs
# ----------------------------------------------------------------------------

# A stitched chain ends on a scan flop's output net, which can lie 400 um
# from its scan_out port, and repair does not check the slew at a port
# (run P5: 1.8 ns). Each port gets a buffer beside it, whose input pin repair
# then sees.
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set box [$bterm getBBox]
  set chain_end [$bterm getNet]
  $bterm disconnect
  set buffer [odb::dbInst_create $block $master scan_out_buffer_$bit]
  set port_net [odb::dbNet_create $block scan_out_port_$bit]
  $bterm connect $port_net
  [$buffer findITerm A] connect $chain_end
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# A lockup latch goes beside the flop that it feeds. Its own path into that
# flop has half a cycle in the functional mode (from the latch opening on
# the falling edge to the AXI clock's rise), while the wire into the latch
# has the whole cycle.
foreach latch [$block getInsts] {
  if {![string match scan_lockup_* [$latch getName]]} continue
  foreach term [[[$latch findITerm Q] getNet] getITerms] {
    if {[$term isInputSignal]} {
      $latch setLocation {*}[[$term getInst] getLocation]
    }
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
# the repair and held again after it. The clock net is left to the tree
# builder, since repair would string buffers from the port to the tree's
# root (run P5: 200 ps).
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_touch [get_nets clk]
repair_design -slew_margin 20 -cap_margin 20
unset_dont_touch [get_nets clk]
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
