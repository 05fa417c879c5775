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
# Scan
# ----------------------------------------------------------------------------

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
