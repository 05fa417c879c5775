# ============================================================================
# reference.tcl : port slacks of a closed level, timed flat
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/handoff/port_slack.tcl
read_db $::env(ODB_IN)

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------

# Read as the sign-off reads them: wires, the mode's own constraints with
# their drivers, then the wires again for the nets that the SDC reduced.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

set ports [get_ports * -filter "direction == input || direction == output"]
write_port_slacks $::env(SLACKS) $ports

# write_timing_model ignores derates, so the views are compared with the
# level timed without them too.
unset_timing_derate
write_port_slacks $::env(NOMINAL_SLACKS) $ports
