# ============================================================================
# cts.tcl : clock tree of neuron_engine, then setup and hold repair at SS
# ============================================================================

# One corner only. With SS and FF in one session the AXI clock takes the
# slow corner's latency up to its gate at the fast corner too, and hold
# repair chased 2,325 misses that no single corner has, until it ran out of
# buffers (RSZ-0060, 8,879 hold buffers). FF hold is repaired in a session
# of its own (hold.tcl).

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
read_db $::env(ODB_IN)
read_sdc $::env(SDC)
set_dont_use $dont_use
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder puts SRAMs and tiles on one macro tree and pads the
# register tree with delay buffers to match it (run P5: tiles at 514 ps,
# registers at 930 ps). Both kinds of pin are taken off the tree here and
# hung on it once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^(fakeram_|neuron_tile$)} [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend macro_pins $pin
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The AXI clock gate is a sink of the core tree and gets its own tree below
# it.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                   BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# Run P7's AXI slot gates each clocked 32 registers spread over 100 um, in
# leaves up to 45 um across, whose slew at TT reached 66.7 ps against 60.
# Leaves are held to 30 um across.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_R \
  -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macros on the register tree
# ----------------------------------------------------------------------------

# Tree buffers of the core clock with no clock gate between them and the
# port, with their arrival at SS
proc core_tree_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    set core 0
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        set core 1
        break
      }
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {!$core} continue
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend found [list $inst $arrival]
  }
  return $found
}

# Mean arrival at the registers of a clock
proc mean_register_arrival {{clock clk}} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == CLK"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [get_full_name [get_property $pin clocks]] ne $clock} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$total / $count}]
}
set register_arrival [mean_register_arrival]

# A tile's registers follow its pin by their mean insertion delay, which
# the views stage writes beside the SS view. The view's own clock tree arcs
# span the clock gates too, and the mean of those two put the tiles'
# registers 55 ps after the top's (run P7).
set handle [open $::env(TILE_INSERTION)]
set text [read $handle]
close $handle
if {![regexp -line {^mean ([0-9.]+)$} $text -> tile_insertion]} {
  error "no mean insertion delay in $::env(TILE_INSERTION)"
}
set tile_target [expr {$register_arrival - $tile_insertion}]
puts [format "core registers at %.1f ps, tile insertion %.1f ps, tile pins wanted at %.1f ps" \
  $register_arrival $tile_insertion $tile_target]

# The trunk runs from the clock port to the tree's first branch. Each macro
# pin gets a driver of its own beside its tap, so that no net of the tree
# takes its load: a tile on the trunk, an SRAM on a tree buffer. A tile's
# pin must lead the registers by the view's insertion delay, and an SRAM's
# must match them. Where the trunk is too late for a tile, the tree below the
# trunk is delayed by a chain of buffers at its first branch (about 30 ps
# each at SS, BUFx4). Early pins then get delay buffers of their own.
set unit [$block getDbUnitsPerMicron]
set pad_cell BUFx4_ASAP7_75t_R

# The last pad drives the pin itself. A BUFx4 there gave a tile's 12.7 fF
# clock pin a slew of 57 ps, against the sharp edge that the view was
# written with, and the tile's first buffers 20 ps more delay than the view
# has (run P7).
set pin_pad_cell BUFx12_ASAP7_75t_R

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trunk_taps {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set box [$port getBBox]
  set net [$port getNet]
  set taps [list [list $net [$box xMin] [$box yMin] 0.0]]
  while {1} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![string match clock_driver_* [[$term getInst] getName]]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1} break
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set net [[$buffer findITerm Y] getNet]
    lassign [$buffer getLocation] x y
    lappend taps [list $net $x $y [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]]
  }
  return $taps
}

proc tree_taps {} {
  set taps {}
  foreach entry [core_tree_buffers] {
    lassign $entry buffer arrival
    lassign [$buffer getLocation] bx by
    lappend taps [list [[$buffer findITerm Y] getNet] $bx $by $arrival]
  }
  return $taps
}

# The tap whose arrival, plus 50 ps for the two buffers and 1 ps for every
# um of wire, lands nearest below the target, else the earliest
proc best_tap {taps pin target unit} {
  lassign [pin_centre $pin] px py
  set best ""
  set best_arrival 1e18
  foreach tap $taps {
    lassign $tap net tx ty arrival
    set expected [expr {$arrival + 50.0 + (abs($tx - $px) + abs($ty - $py)) / double($unit)}]
    if {($best eq "") || ($expected <= $target && ($best_arrival > $target || $expected > $best_arrival)) ||
        ($expected > $target && $best_arrival > $target && $expected < $best_arrival)} {
      set best $tap
      set best_arrival $expected
    }
  }
  return [list $best $best_arrival]
}

# The driver sits halfway between the tap and the pin, and a second buffer
# beside the pin. In run P8 the driver stood at the tap, and
# u_current1's clock pin hung on 36.7 fF of wire with a slew of 196 ps and
# 86 ps of wire delay at FF. That wire's delay hardly falls from SS to FF
# while the tree's does, so the SRAM was clocked 120 ps before the registers
# at SS and 105 ps after them at FF, and hold repair at FF then put up to 18
# buffers in front of its inputs, which cost 154 ps of setup at SS.
proc hook {pin tap expected target} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
  set name [[$pin getInst] getName]
  lassign $tap net tx ty
  lassign [pin_centre $pin] px py
  set label [regsub -all {\W+} $name _]
  set driver [odb::dbInst_create $block $master clock_driver_$label]
  $driver setLocation [expr {($tx + $px) / 2}] [expr {($ty + $py) / 2}]
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $net
  set middle [odb::dbNet_create $block clock_$label]
  $middle setSigType CLOCK
  [$driver findITerm Y] connect $middle
  set buffer [odb::dbInst_create $block $master clock_pin_$label]
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $middle
  set macro_net [odb::dbNet_create $block clock_pin_$label]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  puts [format "%-40s from %-36s expected %6.1f ps, target %6.1f ps" $name [$net getName] $expected $target]
}

proc pin_name {pin} {
  return [[$pin getInst] getName]/[[$pin getMTerm] getName]
}

proc pin_arrival {pin} {
  return [get_property [get_pins [pin_name $pin]] arrival_max_rise]
}

set tile_pins {}
set sram_pins {}
foreach pin $macro_pins {
  if {[[[$pin getInst] getMaster] getName] eq "neuron_tile"} {
    lappend tile_pins $pin
  } else {
    lappend sram_pins $pin
  }
}

# The AXI clock gate drives the whole AXI tree, which its ICGx1 did with a
# slew of 279 ps and 158 ps of delay (run P6), so it is sized up. Its tree
# is as deep as the core's below the trunk, so the gate is hung like a
# tile, leading the core registers by the depth of the AXI tree.
set axi_gate [$block findInst u_clock_divider.u_axi_gate.u_icg]
replace_cell [get_cells [$axi_gate getName]] ICGx4_ASAP7_75t_R
estimate_parasitics -placement
set axi_pin [$axi_gate findITerm CLK]
set axi_depth [expr {[mean_register_arrival axi_clk] - [pin_arrival $axi_pin]}]
$axi_pin disconnect

# The latency balancer finds no timing path through the AXI clock gate
# (CTS-0179) and pads the gate's input to the register tree's depth, which
# put the AXI registers 1.5 ns after the core's (run P5). The pads that fed
# only the gate are left without a load and are removed. Pads shared with
# other clock gates stay (run P6 removed them too, and those gates' branches
# then led the registers by 140 ps).
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} continue
    set out [[$inst findITerm Y] getNet]
    set loads 0
    foreach term [$out getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set found 1
    }
  }
}
puts "AXI clock gate: $removed delay buffers left without a load removed"

# Tiles and the AXI gate on the trunk
set targets {}
foreach pin $tile_pins {
  dict set targets [pin_name $pin] $tile_insertion
}
dict set targets [pin_name $axi_pin] $axi_depth
set taps [trunk_taps]
set branch [lindex [lindex $taps end] 0]
foreach pin [concat $tile_pins [list $axi_pin]] {
  set target [expr {$register_arrival - [dict get $targets [pin_name $pin]]}]
  hook $pin {*}[best_tap $taps $pin $target $unit] $target
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Delay of the tree below the trunk
set register_arrival [mean_register_arrival]
set lateness -1e18
foreach pin [concat $tile_pins [list $axi_pin]] {
  set lead [dict get $targets [pin_name $pin]]
  set lateness [expr {max($lateness, [pin_arrival $pin] - ($register_arrival - $lead))}]
}
set shift [expr {$lateness > 0 ? int(ceil(($lateness + 5.0) / 30.0)) : 0}]
for {set index 0} {$index < $shift} {incr index} {
  set loads {}
  foreach term [$branch getITerms] {
    if {[$term isInputSignal] && ![string match clock_driver_* [[$term getInst] getName]]} {
      lappend loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell $pad_cell -net [$branch getName] -load_pins $loads \
    -buffer_name clock_shift_$index
}
estimate_parasitics -placement
set register_arrival [mean_register_arrival]
puts [format "trunk pins up to %.1f ps late; tree delayed by %d buffers, core registers at %.1f ps" \
  $lateness $shift $register_arrival]

# SRAMs on the tree
set taps [tree_taps]
foreach pin $sram_pins {
  set target $register_arrival
  hook $pin {*}[best_tap $taps $pin $target $unit] $target
}
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Delay buffers in front of each pin that is early, in three rounds that
# never overshoot by more than a buffer
set register_arrival [mean_register_arrival]
foreach pin $sram_pins {
  dict set targets [pin_name $pin] 0.0
}
set hung [concat $macro_pins [list $axi_pin]]
foreach round {1 2 3} {
  foreach pin $hung {
    set name [pin_name $pin]
    set missing [expr {$register_arrival - [dict get $targets $name] - [pin_arrival $pin]}]
    set count [expr {int(floor($missing / 30.0))}]
    set box [$pin getBBox]
    set location [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]]
    set label [regsub -all {\W+} [[$pin getInst] getName] _]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $pin_pad_cell -net [get_full_name [get_nets -of_objects [get_pins $name]]] \
        -load_pins [get_pins $name] -location $location -buffer_name clock_pad_${label}_${round}_$index
    }
  }
  estimate_parasitics -placement
}

set register_arrival [mean_register_arrival]
puts [format "core registers at %.1f ps, AXI registers at %.1f ps" $register_arrival [mean_register_arrival axi_clk]]
foreach pin $hung {
  set name [pin_name $pin]
  puts [format "clock pin %-44s %7.1f ps, target %7.1f ps" $name [pin_arrival $pin] \
    [expr {$register_arrival - [dict get $targets $name]}]]
}

# ----------------------------------------------------------------------------
# Built clocks
# ----------------------------------------------------------------------------

# The port budgets count from the mean register arrival once the tree
# exists, so the constraints are read again with the flag set.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

legalize
estimate_parasitics -placement
report_stage 5_1_cts_built
report_clock_latency -digits 1 > $::env(REPORT_DIR)/5_1_cts_built_latency.txt

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
source $::env(FLOW_DIR)/top/hold_modes.tcl
repair_hold_top_modes $::env(HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

legalize
optimize_mirroring
global_connect

estimate_parasitics -placement
report_stage 5_1_cts
report_clock_latency -digits 1 > $::env(REPORT_DIR)/5_1_cts_latency.txt
write_db $::env(ODB_OUT)
