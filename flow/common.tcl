# ============================================================================
# common.tcl : libraries, LEFs, corner and parasitics for every stage
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# One corner a session, so a timing view never mixes corners.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF, not $corner"
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

source $platform_dir/liberty_suppressions.tcl

foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}

# SRAMs and hardened blocks
foreach file [split [string trim [expr {[info exists ::env(MACRO_LIBERTY)] ? $::env(MACRO_LIBERTY) : ""}]]] {
  read_liberty [string map [list %CORNER% $corner] $file]
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# Read by the floorplan, later stages take them from the database.
set lef_dir   $platform_dir/lef
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files {*}[split [string trim [expr {[info exists ::env(MACRO_LEF)] ? $::env(MACRO_LEF) : ""}]]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Layer values are the platform's. Its clock estimate of 51 ohm/um assumes
# thin layers, while the clock is routed on M5 and above, so estimates use
# M5 for clocks and M2 and M3 for signals.
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -layers {M2 M3}
  set_wire_rc -clock  -layer M5
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The tile routes signals and supplies up to M6, and the top owns M7 and
# above. M1 carries only the cells' own pins and rails.
set signal_layers [expr {[info exists ::env(SIGNAL_LAYERS)] ? $::env(SIGNAL_LAYERS) : "M2-M6"}]
set clock_layers  [expr {[info exists ::env(CLOCK_LAYERS)]  ? $::env(CLOCK_LAYERS)  : "M4-M6"}]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair keeps to the cells that synthesis was allowed, and adds no flop
# without a scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# ----------------------------------------------------------------------------
# Hold in both modes
# ----------------------------------------------------------------------------

# The shift constraints differ from the functional ones in the period, the
# port budgets and the values at which scan_en and test_mode are held. Hold
# is checked at one edge and both modes give every port a minimum delay of
# 0, so holding the two controls at 1 in the functional session gives the
# shift mode's hold checks, the scan paths among them.
proc repair_hold_modes {margin} {
  repair_timing -hold -hold_margin $margin -setup_margin 0
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $margin -setup_margin 0
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Slew, capacitance and fanout with the test controls released, since
# repair_design leaves a net held at a constant alone.
proc repair_design_all {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# At the top, repair buffers can land over a tile or in a blocked channel,
# up to half a tile (60 um) from the nearest row, beyond the default search.
proc legalize {} {
  if {[info exists ::env(MAX_DISPLACEMENT)]} {
    detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
  } else {
    detailed_placement
  }
  check_placement -verbose
}
