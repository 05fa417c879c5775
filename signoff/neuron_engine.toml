# ============================================================================
# neuron_engine.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/neuron_engine.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/neuron_engine/1_synth.v"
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
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
