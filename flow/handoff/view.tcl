# ============================================================================
# view.tcl : timing view of a level at one corner
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
read_db $::env(ODB_IN)
set design [[ord::get_db_block] getName]
set view   $::env(HANDOFF_DIR)/$::env(VIEW_NAME)

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------

set ::timing_view 1
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The SDC's arrival measures leave reduced nets behind, so the wires are
# read again before anything is timed.
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which the Liberty does not hold, so it is written beside it. It counts
# from the level's clock pin with an ideal edge there, as the view's arcs
# do, so the delay of a driver at the pin comes on top.
set handle [open $view.clocks w]
puts $handle "# Mean arrival at the registers from the clk pin, $corner, mode $::env(MODE)"
puts $handle "# clock    arrival_ps  period_ps  source"
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set name    [get_name $clock]
  set sources [lmap pin [$clock sources] { get_full_name $pin }]
  puts $handle [format "%-10s %10.2f %10.2f  %s" $name [mean_clock_arrival $name] \
    [sta::time_sta_ui [$clock period]] [join $sources]]
}
close $handle

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# write_timing_model leaves out every path of a clock generated on an inner
# pin (the AXI divider's gate), since the view has no pin for it. Such a
# clock is deleted, and its registers are then timed by the port clock
# through the gate. Its period stays in the clocks file.
foreach clock [all_clocks] {
  if {![$clock is_generated]} continue
  set inner 1
  foreach source [$clock sources] {
    if {[$source is_top_level_port]} { set inner 0 }
  }
  if {$inner} {
    puts "view: [get_name $clock] deleted for the timing model"
    delete_generated_clock $clock
  }
}

write_timing_model -library_name $::env(VIEW_NAME) -cell_name $design $view.lib

# Inputs carry the cell library's slew limit (view_limits.tcl)
source $::env(FLOW_DIR)/view_limits.tcl
limit_input_slews $view.lib
