# ============================================================================
# check.tcl : constraint, macro and supply checks on a database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
read_db $::env(ODB_IN)

set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any warning while the SDC is read means an object it names is missing.
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(SDC)} message]
set warnings [string trim [sta::redirect_string_end]]
if {$read_error} {
  lappend failures "read_sdc: $message"
}
if {$warnings ne ""} {
  lappend failures "read_sdc warnings:\n$warnings"
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode every gated register would read as unclocked. The check opens
# those gates by their enable instead, which keeps the clock on the gated
# registers as in silicon.
if {$::env(MODE) eq "shift"} {
  set scan_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  suppress_message STA 1521
  set_case_analysis 0 $scan_enables
  puts "shift mode: SE released on [llength $scan_enables] clock gates for the check"
}

# Unconstrained endpoints, missing port delays, clocks and loops
sta::redirect_string_begin
check_setup -verbose
set setup [string trim [sta::redirect_string_end]]
if {$setup ne ""} {
  lappend failures "check_setup:\n$setup"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    if {[[[$first getBBox] getBox] overlaps [[$second getBBox] getBox]]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "macros: [llength $macros]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

if {[catch {source $::env(FLOW_DIR)/tile/supply_check.tcl} message]} {
  lappend failures $message
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set report [open $::env(CHECK_REPORT) w]
puts $report "database $::env(ODB_IN)"
puts $report "sdc      $::env(SDC)"
puts $report "macros   [llength $macros]"
if {[llength $failures]} {
  puts $report "FAIL"
  puts $report [join $failures \n]
  close $report
  puts [join $failures \n]
  error "[llength $failures] checks failed, see $::env(CHECK_REPORT)"
}
puts $report "PASS"
close $report
puts "checks passed"
