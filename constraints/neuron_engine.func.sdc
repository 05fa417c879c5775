# ============================================================================
# neuron_engine.func.sdc : top constraints, functional mode
# ============================================================================

# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]

# ----------------------------------------------------------------------------
# axi_clk
# ----------------------------------------------------------------------------

# The divider's clock gate opens every second cycle, so its output rises
# on clk edges 1 and 5 and falls on edge 2 (2500 ps, high for 625 ps).
# The clock is defined on the gate output, after the divider register.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_divider.u_axi_gate.u_icg/GCLK]
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold  10 [get_clocks axi_clk]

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

# Functional mode: scan shift off and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set axi_side  [at_mean_arrival axi_clk]

# ----------------------------------------------------------------------------
# Row port
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_side -max 500 [get_ports {row_valid row_data* row_last step_tick}]
set_input_delay  {*}$core_side -min 0   [get_ports {row_valid row_data* row_last step_tick}]
set_output_delay {*}$core_side -max 500 [get_ports row_ready]
set_output_delay {*}$core_side -min 0   [get_ports row_ready]

# ----------------------------------------------------------------------------
# Spike port
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_side -max 625 [get_ports spike_ready]
set_input_delay  {*}$core_side -min 0   [get_ports spike_ready]
set_output_delay {*}$core_side -max 625 [get_ports {spike_valid spike_data*}]
set_output_delay {*}$core_side -min 0   [get_ports {spike_valid spike_data*}]

# ----------------------------------------------------------------------------
# Register bus
# ----------------------------------------------------------------------------

set_input_delay  {*}$axi_side -max 1100 [get_ports s_axi_* -filter "direction == input"]
set_input_delay  {*}$axi_side -min 0    [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi_side -max 1100 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi_side -min 0    [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$core_side -max 625 [get_ports axi_phase]
set_output_delay {*}$core_side -min 0   [get_ports axi_phase]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# With scan_en at 0 the scan ports carry nothing, yet a chain still joins
# them to scan flops across the die. They keep their paths with all but
# 100 ps of the cycle inside the block, as if the outside register sat
# beside the pin.
set_input_delay  {*}$core_side -max 100 [get_ports scan_in*]
set_input_delay  {*}$core_side -min 0   [get_ports scan_in*]
set_output_delay {*}$core_side -max 100 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0   [get_ports scan_out*]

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
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
