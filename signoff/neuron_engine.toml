# ============================================================================
# neuron_engine.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/neuron_engine.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/synth-neuron_engine/neuron_engine.v"
odb   = "build/neuron_engine/6_final.odb"
gds   = "build/neuron_engine/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/neuron_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/neuron_engine.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "neuron_tile"
lef  = "build/neuron_tile/views/neuron_tile.lef"
gds  = "build/neuron_tile/6_final.gds"
lib  = { slow = "build/neuron_tile/views/neuron_tile_SS.lib", typical = "build/neuron_tile/views/neuron_tile_TT.lib", fast = "build/neuron_tile/views/neuron_tile_FF.lib" }

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# Request order at the register block and the phase start
[[extra_bench]]
top      = "order_tb"
files    = ["tests/order/order_tb.sv"]
plusargs = ["+test=read_during_write", "+test=read_owed", "+test=apply_held", "+test=reseed_held"]

# ----------------------------------------------------------------------------
# Port budgets in shift mode
# ----------------------------------------------------------------------------

# The locked limits budget only the scan ports in shift mode; the other
# ports get the same quarter of the 10 ns shift period.
# With scan_en at 0 the scan ports carry nothing. In the functional mode
# they keep their paths with all but 100 ps of the cycle inside the block,
# as if the outside register sat beside the pin.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The register block ignores address bits 1:0 and answers only OKAY and
# SLVERR, whose bit 0 is 0 (interface, section 5.1).
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "address bits 1:0 are ignored; every register is a 32-bit word"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the responses are OKAY and SLVERR only, whose bit 0 is 0"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Each reset port is asserted asynchronously and released through a
# two-stage synchroniser in the domain it resets (specification, section on
# resets). In the shift mode test_mode bypasses the synchronisers.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta", "u_core_reset.stable"]
modes  = ["func"]
reason = "core reset, released through reset_sync in the core domain"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
to     = ["u_axi_reset.meta", "u_axi_reset.stable", "u_axi_reset_core.meta", "u_axi_reset_core.stable"]
modes  = ["func"]
reason = "AXI reset, released through reset_sync in the AXI domain and again in the core domain"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the core clock to the AXI clock branch"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
