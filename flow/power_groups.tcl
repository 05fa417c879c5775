# ============================================================================
# power_groups.tcl : power by group and instance class
# ============================================================================

# Environment: ODB_IN, SPEF, ACTIVITY, REPORT, CORNER (TT for the sign-off
# figure), MACRO_LIBERTY, SCRATCH (a folder for the macro views), and
# ADDED_MW, a list of cell=mW pairs added to every instance of that cell.

proc need {path} {
  if {![file isfile $path]} {
    puts "power groups: missing $path"
    exit 1
  }
  return $path
}

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

# OpenSTA leaves the workload's activity unused on the pins behind a macro
# whose output arcs are clocked (5,252 pins of run P7 at zero). Power needs
# no timing check, so each macro view is read as a copy whose clocked arcs
# are combinational, as the sign-off does.
set corner_name [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set scratch $::env(SCRATCH)
file mkdir $scratch
set views {}
foreach file [split [string trim [expr {[info exists ::env(MACRO_LIBERTY)] ? $::env(MACRO_LIBERTY) : ""}]]] {
  if {$file eq ""} continue
  set source [need [string map [list %CORNER% $corner_name] $file]]
  set handle [open $source]
  set text [read $handle]
  close $handle
  regsub -all {timing_type\s*:\s*(rising|falling)_edge\s*;} $text {timing_type : combinational ;} text
  set copy [file join $scratch [file tail $source]]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  lappend views $copy
}
set ::env(MACRO_LIBERTY) [join $views]

source [file dirname [info script]]/common.tcl

# ----------------------------------------------------------------------------
# Design, wires and ports
# ----------------------------------------------------------------------------

read_db [need $::env(ODB_IN)]
read_spef [need $::env(SPEF)]

# No clock is defined, as in the sign-off's power session. With the mode's
# clocks, OpenSTA gave 1,997 clock pins of run P7 the clock's own rate and
# again left the pins behind the macros at zero. Drivers and loads are those
# of the interface. Times in ps, capacitances in fF.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input"]
set_load 5 [get_ports -filter "direction == output"]

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------

# The sign-off activity is a Tcl file of toggle rate and duty per pin, which
# applies itself to every pin and port it names.
namespace eval ::so {}
source [need $::env(ACTIVITY)]

set pins 0
set annotated 0
set instances [sta::network_leaf_instances]
foreach inst $instances {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}

# Below the sign-off's own floor the figures would rest on default activity.
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
if {$share < 95.0} {
  puts [format "power groups: activity on %.1f%% of %d pins, below 95%%" $share $pins]
  exit 1
}

# ----------------------------------------------------------------------------
# Added power per cell
# ----------------------------------------------------------------------------

array set added {}
foreach pair [split [string trim [expr {[info exists ::env(ADDED_MW)] ? $::env(ADDED_MW) : ""}]]] {
  if {$pair eq ""} continue
  if {![regexp {^([^=]+)=([0-9.eE+-]+)$} $pair -> cell mw] || ![string is double -strict $mw]} {
    puts "power groups: ADDED_MW entry $pair is not cell=mW"
    exit 1
  }
  set added($cell) $mw
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set register_cells {}
foreach inst [all_registers -cells] {
  dict set register_cells [get_full_name $inst] 1
}

proc is_macro {inst} {
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && ([string match fakeram_* [get_name $cell]] || [get_name $cell] eq "neuron_tile")}]
}

# Clock tree: every cell reached from the clock port before a register or
# a macro, so buffers, pads and clock gates. The rate at each clock input
# tells a free-running branch from a gated one.
set clock_cells {}
set clock_rate {}
set nets [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[dict exists $clock_rate $name]} continue
      dict set clock_rate $name [lindex [get_property $pin activity] 0]
      if {[dict exists $register_cells $name] || [is_macro $inst]} continue
      dict set clock_cells $name 1
      foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[$out net] ne "NULL"} {
          lappend next [$out net]
        }
      }
    }
  }
  set nets $next
}
if {![dict size $clock_cells]} {
  puts "power groups: no clock tree found behind port clk"
  exit 1
}
set full_rate [tcl::mathfunc::max {*}[dict values $clock_rate]]

proc clocking_of {name} {
  if {![dict exists $::clock_rate $name]} { return "" }
  return [expr {[dict get $::clock_rate $name] >= 0.99 * $::full_rate ? "every cycle" : "gated"}]
}

proc group_of {name cell} {
  if {[string match fakeram_* $cell]} { return SRAMs }
  if {$cell eq "neuron_tile"} { return tiles }
  if {[dict exists $::clock_cells $name]} { return "clock tree" }
  if {[dict exists $::register_cells $name]} { return registers }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} { return physical }
  return logic
}

# Cells of synthesis carry bare numbers, the others their module or the
# prefix of the step that added them (clkbuf, hold, wire, place, ...).
proc class_of {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^_[0-9]+_$} $plain]} { return synthesis }
  if {[regexp {^([A-Za-z_]*[A-Za-z])} $plain -> prefix]} { return $prefix }
  return other
}

# ----------------------------------------------------------------------------
# Power of every instance
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
array set power {}
array set count {}
foreach inst $instances {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set group [group_of $name $cell]
  set values [sta::instance_power $inst $scene]
  lappend values [expr {[info exists added($cell)] ? $added($cell) * 1e-3 : 0.0}]
  set clocking [clocking_of $name]
  set keys [list "group|$group" "class|$group|[class_of $name]" total]
  if {$clocking ne ""} {
    lset keys 1 "class|$group|[class_of $name]|$clocking"
    lappend keys "clocking|$group|$clocking"
  }
  foreach key $keys {
    if {![info exists power($key)]} {
      set power($key) {0 0 0 0 0}
      set count($key) 0
    }
    set sums {}
    foreach sum $power($key) value $values {
      lappend sums [expr {$sum + $value}]
    }
    set power($key) $sums
    incr count($key)
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc row {handle label key} {
  lassign $::power($key) internal switching leakage liberty extra
  puts $handle [format "%-40s %7d %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f" $label $::count($key) \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {($internal + $switching) * 1e3}] [expr {$extra * 1e3}] [expr {($liberty + $extra) * 1e3}]]
}

set header [format "%-40s %7s %9s %9s %9s %9s %9s %9s" "" cells internal switching leakage dynamic added total]
set handle [open $::env(REPORT) w]
puts $handle "design [[ord::get_db_block] getName], corner $corner, power in mW"
puts $handle "database $::env(ODB_IN)"
puts $handle "parasitics $::env(SPEF)"
puts $handle "activity $::env(ACTIVITY), $annotated of $pins pins ([format %.1f $share]%)"
puts $handle "added [expr {[array size added] ? [array get added] : {none}}]"

puts $handle "\nGroups"
puts $handle $header
foreach group {"clock tree" registers logic SRAMs tiles physical} {
  if {[info exists power(group|$group)]} {
    row $handle $group "group|$group"
  }
}
row $handle total total

puts $handle "\nClocked cells, by the rate at their clock input"
puts $handle $header
foreach key [lsort [array names power "clocking|*"]] {
  row $handle [join [lrange [split $key |] 1 end] ", "] $key
}

puts $handle "\nInstance classes, by group and name"
puts $handle $header
set classes {}
foreach key [array names power "class|*"] {
  lappend classes [list [expr {[lindex $power($key) 3] + [lindex $power($key) 4]}] $key]
}
foreach entry [lsort -real -decreasing -index 0 $classes] {
  set key [lindex $entry 1]
  row $handle [join [lrange [split $key |] 1 end] ", "] $key
}
close $handle

lassign $power(total) internal switching leakage liberty extra
puts [format "power groups: %.3f mW in all, %.3f mW from Liberty, %.3f mW added, %.3f mW leakage" \
  [expr {($liberty + $extra) * 1e3}] [expr {$liberty * 1e3}] [expr {$extra * 1e3}] [expr {$leakage * 1e3}]]
