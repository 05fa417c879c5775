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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the core clock to the AXI clock branch"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
