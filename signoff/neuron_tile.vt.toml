# ============================================================================
# neuron_tile.vt.toml : sign-off of the tile after its Vt-swap ECO
# ============================================================================

include = "signoff/neuron_tile.limits.toml"
design  = "designs/neuron_tile.json"

# The closed tile and the ECO's folder; a copy elsewhere is judged with
# -D closed=... -D eco=...
[vars]
closed = "build/neuron_tile"
eco    = "build/neuron_tile/vt"

[files]
synth = "$closed/1_synth.v"
odb   = "$eco/7_vt.odb"
gds   = "$eco/7_vt.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Only flavours change, between twins of one footprint, so the netlist
# differs from the closed tile in sizes alone and every cell, pin, wire and
# via stays where it was.
[frozen]
start  = "$closed/6_final.odb"
keep   = ["logic", "placement", "pins", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]
reason = "Vt-swap ECO on the closed, routed tile"

# Leakage at the typical corner on the sign-off workload must fall below
# the closed tile's (run T6: 0.1563 mW).
[[goal]]
figure = "leakage_power_mw"
max    = 0.1562

# The product's Vt mix, judged by the project's own script: it passes on
# the ECO database and fails once 40% of its cells are made SLVT.
[[fault]]
name    = "slvt_heavy_tile"
needs   = ["$eco/7_vt.odb"]
build   = "openroad -python -no_splash -exit tests/vtmix/make_slvt_heavy.py $eco/7_vt.odb $eco/7_vt.odb 0.40"
command = "openroad -python -no_splash -exit flow/check_vt_mix.py --level tile $eco/7_vt.odb"
says    = "FAIL  SLVT share"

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

# As for the closed tile: an even split of the cycle in functional mode,
# and a quarter of 10 ns each side in shift mode.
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
