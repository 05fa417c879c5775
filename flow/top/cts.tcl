# ============================================================================
# cts.tcl : clock tree of neuron_engine, then setup and hold repair
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/corner_report.tcl
read_db $::env(ODB_IN)
read_sdc $::env(SDC)
set_dont_use $dont_use
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on the tiles' macro tree, which is
# built early by the tiles' own insertion delay, and clock them well ahead
# of the registers that feed them. Their pins are taken off the tree here and
# hung on its register leaves once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram_* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend sram_pins [list $pin [$pin getNet]]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tiles' clock pins are sinks with the insertion delay of their views
# (max_clock_tree_path), so the tree reaches them early by that delay and
# the tiles' registers are clocked with the top's. The AXI clock gate is a
# sink of the core tree and gets its own tree below it.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                   BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_R \
  -sink_clustering_enable -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------

# A leaf is a tree buffer that drives scan flops of the core clock, with no
# clock gate between it and the clock port. Each SRAM takes the leaf nearest
# its clock pin.
proc core_leaf {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set out [[$inst findITerm Y] getNet]
  set flops 0
  foreach term [$out getITerms] {
    if {[string match SDFH* [[[$term getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [core_leaf $inst]} {
    lappend leaves $inst
  }
}
if {[llength $leaves] == 0} {
  error "no register leaf of the core clock for the SRAMs"
}

foreach entry $sram_pins {
  lassign $entry pin original
  set sram [$pin getInst]
  set box  [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_net [[$best findITerm Y] getNet]
  $pin connect $leaf_net
  puts [format "SRAM %s clock on %s (%s), %.1f um away" [$sram getName] [$leaf_net getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
repair_clock_nets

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
report_corners 5_1_cts_built

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)
repair_hold_modes $::env(HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

legalize
optimize_mirroring
global_connect

estimate_parasitics -placement
report_stage 5_1_cts
report_corners 5_1_cts
write_db $::env(ODB_OUT)
