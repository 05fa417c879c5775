# ============================================================================
# io.tcl : ports and taps of neuron_engine
# ============================================================================

source [file dirname [info script]]/../common.tcl

read_db $::env(IN_DB)

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

proc edges {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [expr {[$box xMin] / double($::unit)}] [expr {[$box yMin] / double($::unit)}] \
               [expr {[$box xMax] / double($::unit)}] [expr {[$box yMax] / double($::unit)}]]
}

# ----------------------------------------------------------------------------
# Port sides
# ----------------------------------------------------------------------------

# Row and spike ports enter at the ends of the spine, between the two tile
# rows, where the row FIFO and collection sit.
set spine_low  [lindex [edges u_tile1] 3]
set spine_high [lindex [edges u_tile0] 1]
set west_end   [lindex [edges u_tile1] 0]
set middle     [expr {([lindex [edges u_tile3] 2] + [lindex [edges u_tile5] 0]) / 2}]

# Bus bits go in index order along their edge.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set row_ports   [port_names {step_tick row_*}]
set spike_ports [port_names {spike_*}]
set axi_ports   [port_names {s_axi_* axi_phase axi_rst_n}]
set test_ports  [port_names {rst_n scan_* test_mode}]

set_io_pin_constraint -group -order -pin_names $row_ports   -region left:$spine_low-$spine_high
set_io_pin_constraint -group -order -pin_names $spike_ports -region right:$spine_low-$spine_high
set_io_pin_constraint -group -order -pin_names $axi_ports  -region bottom:0-$west_end
set_io_pin_constraint -group -order -pin_names $test_ports -region bottom:$west_end-[expr {$middle - 5}]

# The clock enters under the channel between the second and third tile
# columns and rises through it to the trunk in the spine.
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.048 0.5} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance        25 \
  -tapcell_master  TAPCELL_ASAP7_75t_R \
  -endcap_master   TAPCELL_ASAP7_75t_R \
  -halo_width_x    1.08 \
  -halo_width_y    1.08

write_db $::env(OUT_DB)
