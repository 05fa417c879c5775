# ============================================================================
# synth.tcl : Yosys synthesis of one level to ASAP7 cells
# ============================================================================

yosys -import

proc env_or_empty {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set design    $::env(DESIGN)
set out_dir   $::env(SYNTH_DIR)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set period_ps $::env(PERIOD_PS)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT is named first, so it gives the flops and the tie cells.
set liberty {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, and the scan and clock gate cells are placed
# only where the RTL or the scan swap asks for them.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set liberty_args {}
foreach file $liberty {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach file $liberty {
  read_liberty -lib -overwrite $file
}
foreach file [split [string trim [env_or_empty MACRO_LIBERTY]]] {
  read_liberty -lib -overwrite $file
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

set slang_args [list --ignore-assertions --threads $::env(THREADS) --top $design]
foreach module [split [string trim [env_or_empty BLACKBOXES]]] {
  lappend slang_args --blackboxed-module $module
}
foreach parameter [split [string trim [env_or_empty PARAMETERS]]] {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Adders use the Kogge-Stone carry tree and multipliers Booth encoding.
# The kit's full and half adder cells are not mapped, because they are
# slow at SS.
synth -top $design -flatten -booth -noabc -run :fine
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check

chformal -remove
delete t:\$print

# Flops take the name of the register they drive, for equivalence later.
yosys rename -wire t:\$_*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

# ABC sizes against a BUFx2 driver and about four BUFx2 inputs of load.
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 3.9"
close $handle

# The script maps for delay, then buffers and sizes against the period.
abc -D $period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

tee -o $out_dir/check.txt check -assert -mapped
tee -o $out_dir/stat.txt stat {*}$liberty_args

proc count_cells {pattern} {
  regexp {\d+} [tee -q -s result.string select -count t:$pattern] count
  return $count
}

set total [count_cells *_ASAP7_75t_*]
set report [open $out_dir/vt_mix.txt w]
puts $report [format "%-6s %8s %7s" Vt cells share]
foreach {vt suffix} {RVT R LVT L SLVT SL} {
  set count [count_cells *_ASAP7_75t_$suffix]
  puts $report [format "%-6s %8d %6.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %8d" total $total]
close $report

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v

# read_slang hands a black box's local parameters to its instances, which
# a hardened block has no use for and OpenSTA cannot read, so they go.
set handle [open $out_dir/$design.v]
set netlist [read $handle]
close $handle
foreach module [split [string trim [env_or_empty BLACKBOXES]]] {
  regsub -all "\n  $module #\\(\n(?:    \[^\n\]*\n)*?  \\) " $netlist "\n  $module " netlist
}
set handle [open $out_dir/$design.v w]
puts -nonewline $handle $netlist
close $handle
