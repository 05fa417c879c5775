# ============================================================================
# neuron_tile.toml : sign-off configuration of the tile partition
# ============================================================================

include = "signoff/neuron_tile.limits.toml"
design  = "designs/neuron_tile.json"

[files]
synth = "build/neuron_tile/1_synth.v"
odb   = "build/neuron_tile/6_final.odb"
gds   = "build/neuron_tile/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/neuron_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/neuron_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every tile port is registered beside its pin, and the top drives and takes
# each one from a register too, so the cycle is split evenly between the two
# sides in functional mode. Shift mode gives each side a quarter of 10 ns.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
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

# The tile has no reset synchroniser for test_mode to bypass. The port is
# kept so that the tile's test controls match the top's.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no reset synchroniser to bypass; the port matches the top's test controls"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ----------------------------------------------------------------------------
# Macros of the bench's top
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
