# ============================================================================
# neuron_tile.func.sdc : tile constraints, functional mode
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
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

# Functional mode: scan shift off and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set inputs  [get_ports {rst_n rec_in_* param_* scan_in*}]
set outputs [get_ports {rec_out_* scan_out*}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n rec_in_* param_* scan_* test_mode}]
set_load 5 $outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every tile input goes straight into a register beside its pin, and every
# output leaves from one, so each side of a tile port holds one register and
# a wire. The top's side is the longer one (a spine register, up to about
# 100 um of wire into the channel), yet an even split of the cycle leaves
# both about 600 ps against some 250 ps of need, so the budget is half the
# period each way. The minimum of 0 makes the tile own the hold margin at
# its input registers.
set_input_delay  {*}$outside -max 625 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 625 $outputs
set_output_delay {*}$outside -min 0   $outputs
