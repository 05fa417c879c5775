# ============================================================================
# integrate.tcl : a level's views timed inside a one-level wrapper
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/handoff/port_slack.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)

# ----------------------------------------------------------------------------
# Block pins as linked
# ----------------------------------------------------------------------------

# A pin in one view and not the other shows here as an instance pin
# without a Liberty port or without a net.
set handle [open $::env(PINS) w]
foreach iterm [[ord::get_db_block] getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  set pin     [sta::find_pin [$iterm getName]]
  set liberty [expr {$pin eq "" || [$pin liberty_port] eq "NULL" ? "no_liberty" : "liberty"}]
  set net     [expr {[$iterm getNet] eq "NULL" ? "open" : "connected"}]
  puts $handle "[$iterm getName] $liberty $net"
}
close $handle

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

read_sdc $::env(WRAPPER_SDC)
write_port_slacks $::env(SLACKS) [get_ports * -filter "direction == input || direction == output"]
