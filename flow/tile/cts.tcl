# ============================================================================
# cts.tcl : clock tree, setup repair at SS, hold repair at FF
# ============================================================================

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/corner_report.tcl
read_db $::env(ODB_IN)
read_sdc $::env(SDC)
set_dont_use $dont_use
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The flops and clock gates are RVT, so the tree is built from RVT buffers.
# The 72 clock gates stay, and their branches are balanced against the free
# ones by the tree builder.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                   BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_R \
  -sink_clustering_enable -repair_clock_nets

# ----------------------------------------------------------------------------
# Built clocks
# ----------------------------------------------------------------------------

# The port budgets count from the mean register arrival once the tree exists,
# so the constraints are read again with the flag set.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement
report_stage 5_1_cts_built
report_corners 5_1_cts_built

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# Hold is repaired against both corners, FF binding, in the functional and
# then the shift mode. The margin covers the few picoseconds that flat timing
# at the top loses against the tile alone.
repair_hold_modes $::env(HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
optimize_mirroring
global_connect

set ::env(SUPPLY_CELLS) 1
source $::env(FLOW_DIR)/tile/supply_check.tcl

estimate_parasitics -placement
report_stage 5_1_cts
report_corners 5_1_cts
write_db $::env(ODB_OUT)
