# ============================================================================
# flat_timing.tcl : timing across both levels in OpenSTA
# ============================================================================

# Environment: CORNER (SS or FF), CHECK (max or min), TOP_NETLIST,
# TILE_NETLIST, TOP_SPEF, TILE_SPEF, SDC, REPORT, and EXTRA_SDC, a file of
# constraints read last (empty for none).

set corner $::env(CORNER)
set check  $::env(CHECK)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

proc need {path} {
  if {![file isfile $path]} {
    puts "flat timing: missing $path"
    exit 1
  }
  return $path
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty [need $lib_dir/asap7sc7p5t_[format $group $vt $corner]]
  }
}
foreach sram {fakeram_256x128 fakeram_256x64} {
  read_liberty [need $lib_dir/$sram.lib]
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# The tile's netlist stands in for its timing view, so every tile is timed
# through its own gates and wires.
read_verilog [need $::env(TILE_NETLIST)]
read_verilog [need $::env(TOP_NETLIST)]
link_design neuron_engine

set tiles [get_cells -filter "ref_name == neuron_tile"]
if {[llength $tiles] != 8} {
  puts "flat timing: [llength $tiles] tiles linked, not 8"
  exit 1
}

read_spef [need $::env(TOP_SPEF)]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] [need $::env(TILE_SPEF)]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [need $::env(SDC)]
set_propagated_clock [all_clocks]
if {$::env(EXTRA_SDC) ne ""} {
  read_sdc [need $::env(EXTRA_SDC)]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set slack [sta::worst_slack_cmd $check]
set tns   [sta::total_negative_slack_cmd $check]
set count [sta::endpoint_violation_count $check]
if {$slack eq "" || ![string is double -strict $slack]} {
  puts "flat timing: no slack found"
  exit 1
}
set slack_ps [sta::time_sta_ui $slack]
set tns_ps   [sta::time_sta_ui $tns]

set handle [open $::env(REPORT) w]
puts $handle [format "corner %s, check %s, %d tiles" $corner $check [llength $tiles]]
puts $handle [format "%-12s %10.1f ps" wns $slack_ps]
puts $handle [format "%-12s %10.1f ps" tns $tns_ps]
puts $handle [format "%-12s %10d" violations $count]
close $handle
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap} -digits 1 >> $::env(REPORT)

puts [format "flat timing %s %s: wns %.1f ps, tns %.1f ps, %d violations" $corner $check $slack_ps $tns_ps $count]
exit [expr {$count > 0 ? 1 : 0}]
