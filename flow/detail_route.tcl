# ============================================================================
# detail_route.tcl : detailed routing and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/corner_report.tcl
read_db $::env(ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $::env(REPORT_DIR)/5_3_route_drc.rpt -verbose 1
write_db $::env(ODB_OUT)

# The kit's LEFs carry no antenna rules, so the check has nothing to find
# and repair nothing to do. It is run so that the report says so.
check_antennas -report_file $::env(REPORT_DIR)/5_3_antennas.rpt

set violations 0
if {[file exists $::env(REPORT_DIR)/5_3_route_drc.rpt]} {
  set handle [open $::env(REPORT_DIR)/5_3_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set summary $::env(REPORT_DIR)/5_3_route_summary.txt
report_wire_length -detailed_route -summary -file $summary
set handle [open $summary a]
puts $handle [format "%-24s %d" "drc violations" $violations]
close $handle

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The platform has one rule set, so both corners read the same SPEF.
set spef $::env(REPORT_DIR)/../5_3_route.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

report_stage 5_3_route
report_corners 5_3_route
