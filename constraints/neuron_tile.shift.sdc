# ============================================================================
# neuron_tile.shift.sdc : tile constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# The timing views are written without a driver on clk, because
# write_timing_model would add its delay to every arc of the view.
if {!([info exists ::timing_view] && $::timing_view)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: scan enable and test mode held on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set inputs  [get_ports {rst_n rec_in_* param_* scan_in*}]
set outputs [get_ports {rec_out_* scan_out*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n rec_in_* param_* scan_* test_mode}]
set_load 5 $outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A quarter of the shift period on each side, as at the top's scan ports.
# The minimum of 0 makes the tile own the hold margin at its input registers.
set_input_delay  {*}$outside -max 2500 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 2500 $outputs
set_output_delay {*}$outside -min 0    $outputs
