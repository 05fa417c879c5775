# ============================================================================
# neuron_engine.shift.sdc : top constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------

# scan_en holds the divider's clock gate open, so the register block
# shifts on clk itself and axi_clk is not defined in this mode.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: scan enable and test mode held on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# A quarter of the shift period for every clocked port, scan or not.
set clocked_inputs [get_ports {row_valid row_data* row_last step_tick spike_ready s_axi_* scan_in*} -filter "direction == input"]
set clocked_outputs [get_ports {row_ready spike_valid spike_data* s_axi_* axi_phase scan_out*} -filter "direction == output"]
set_input_delay  {*}$core_side -max 2500 $clocked_inputs
set_input_delay  {*}$core_side -min 0    $clocked_inputs
set_output_delay {*}$core_side -max 2500 $clocked_outputs
set_output_delay {*}$core_side -min 0    $clocked_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset ports are asynchronous and enter through the synchronisers, so
# they get a bound of one core cycle instead of a budget. Their input delay
# of 0 only gives the paths a launch clock, so that the registers behind the
# test bypass are not left unclocked. It counts from the clock's source and
# not from the registers' mean arrival, since the bound ignores clock
# latency.
set_input_delay 0 -clock clk [get_ports {rst_n axi_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# An asynchronous input has no hold relation to the clock.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
