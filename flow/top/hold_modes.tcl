# ============================================================================
# hold_modes.tcl : hold repair of neuron_engine in both modes before routing
# ============================================================================

# Hold is repaired with the test controls at 0 and then at 1, as in
# common.tcl's repair_hold_modes, but with every ICG's SE pin held at 0 in
# the second pass. An ICG whose SE is held at 1 passes no rising edge in
# OpenSTA, so with the controls at 1 the AXI clock, generated at the
# divider gate's output, started there with no latency, about 240 ps before
# the registers' real clock at FF, and the repair met a hold requirement
# that no mode has. In run P14's first start (commit a88ef8a),
# u_axi_regs.command_code[3] had +262.3 ps of hold at FF to
# u_row_fifo.read_pointer[9] with the controls at 0 and +7.9 ps with them at
# 1, behind 23 BUFx2 that the tree's and the global route's hold repair had
# put in series, and its paths to u_row_port missed setup at SS by up to
# 25.6 ps after the global route. With SE at 0 in its place the gate passes
# the clock, since its ENA is not constant, and its clock-to-output arc is
# the same; flow/top/shift_plan.tcl times sign-off's shift mode the same
# way.
proc repair_hold_top_modes {margin} {
  repair_timing -hold -hold_margin $margin -setup_margin 0
  set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  if {[llength $gate_enables] == 0} {
    error "hold_modes: no ICG SE pin found"
  }
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  set_case_analysis 0 $gate_enables
  repair_timing -hold -hold_margin $margin -setup_margin 0
  unset_case_analysis $gate_enables
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
