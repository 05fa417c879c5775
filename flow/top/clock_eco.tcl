# ============================================================================
# clock_eco.tcl : clock and port edits of the routed top's first ECO session
# ============================================================================

# Sourced by eco.tcl ahead of its repairs. Sets ::eco_nets to the nets that
# lost or gained a pin without a new cell on them, whose wires eco.tcl
# destroys so that the router connects them again.

set ::eco_nets {}
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc find_iterm {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "clock plan: no instance for $name"
  }
  set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$term eq "NULL"} {
    error "clock plan: no pin $name"
  }
  return $term
}

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# The tree stage named each macro pin's net like the buffer that drives it
# (clock_pin_*), and a SPEF reader takes a node clock_pin_X:8 on such a net
# for pin 8 of instance clock_pin_X (STA-1652 on 17 nets of run P9), so
# that those nets lost their extracted wires. They are renamed.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# ----------------------------------------------------------------------------
# Clock plan (clock_plan.tcl): moves first, then copies of leaf drivers
# ----------------------------------------------------------------------------

set lines {}
foreach file [split [string trim $::env(CLOCK_PLAN)]] {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend lines $line
  }
  close $handle
}

set moved 0
foreach line $lines {
  if {[lindex $line 0] ne "move"} continue
  lassign $line -> pin_name net_name
  set term [find_iterm $pin_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "clock plan: no net $net_name"
  }
  lappend ::eco_nets [$term getNet] $net
  $term disconnect
  $term connect $net
  incr moved
}

# Leaf drivers that take a faster flavour keep their place; eco.tcl routes
# their nets again, as it does for every resized cell.
set swapped 0
foreach line $lines {
  if {[lindex $line 0] ne "swap"} continue
  lassign $line -> inst_name master_name
  set inst [$block findInst $inst_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "clock plan: cannot swap $inst_name to $master_name"
  }
  $inst swapMaster $master
  incr swapped
}

set copies 0
set index 0
foreach line $lines {
  set kind [lindex $line 0]
  if {$kind in {move swap delay}} continue
  if {$kind ne "split"} {
    error "clock plan: unknown line '$line'"
  }
  lassign $line -> net_name master_name x y
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "clock plan: no net $net_name"
  }
  # Pins that a move has taken elsewhere stay where they are
  set terms {}
  foreach pin_name [lrange $line 5 end] {
    set term [find_iterm $pin_name]
    if {[$term getNet] eq $net} {
      lappend terms $term
    }
  }
  if {[llength $terms] == 0} continue
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  set feed [[$driver findITerm A] getNet]
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clock_copy_$index]
  $copy setLocation [expr {int($x * $unit)}] [expr {int($y * $unit)}]
  $copy setPlacementStatus PLACED
  $copy setSourceType TIMING
  [$copy findITerm A] connect $feed
  set copy_net [odb::dbNet_create $block clock_copy_net_$index]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  foreach term $terms {
    $term disconnect
    $term connect $copy_net
  }
  lappend ::eco_nets $net
  incr copies
  incr index
}

# A buffer below an early leaf's driver, at the driver's place, takes every
# pin of the leaf; legalisation then moves it into a free site
set delayed 0
foreach line $lines {
  if {[lindex $line 0] ne "delay"} continue
  lassign $line -> net_name master_name
  set net [$block findNet $net_name]
  set master [[ord::get_db] findMaster $master_name]
  if {$net eq "NULL" || $master eq "NULL"} {
    error "clock plan: cannot delay $net_name with $master_name"
  }
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } else {
      lappend loads $term
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "clock plan: $net_name has no driver or no load"
  }
  set buffer [odb::dbInst_create $block $master clock_delay_$delayed]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set buffer_net [odb::dbNet_create $block clock_delay_net_$delayed]
  $buffer_net setSigType CLOCK
  foreach term $loads {
    $term disconnect
    $term connect $buffer_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  lappend ::eco_nets $net
  incr delayed
}
puts "clock plan: $moved clock pins moved, $swapped leaf drivers swapped, $copies leaf driver copies, $delayed early leaves delayed"

# ----------------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------------

# Setup repair at global route removed the floorplan's buffer on 16 AXI
# inputs in run P9 (13 in P8), which left AND gates on the ports. Every
# input that reaches logic other than a buffer gets one beside its pin, as
# in the tile's ECO.
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {$name in {clk axi_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads {}
  set bare 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    lappend loads [get_pins [get_full_name [get_cells [$inst getName]]]/[[$term getMTerm] getName]]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set label [regsub -all {\W+} $name _]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [lindex $loads 0]] \
    -load_pins $loads -location [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}]] \
    -buffer_name port_buffer_$label
  incr added
}
puts "port buffers added: $added"
