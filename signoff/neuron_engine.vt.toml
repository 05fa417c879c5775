# ============================================================================
# neuron_engine.vt.toml : sign-off of the top after its Vt-swap ECO
# ============================================================================

include  = "signoff/neuron_engine.limits.toml"
design   = "design.json"
patience = 4

# The closed top, the ECO's folders of both levels and the tile's ECO run;
# copies elsewhere are judged with -D.
[vars]
closed       = "build/neuron_engine"
eco          = "build/neuron_engine/vt"
synth        = "build/synth-neuron_engine/neuron_engine.v"
tile_eco     = "build/neuron_tile/vt"
tile_signoff = "build/signoff/neuron_tile.vt"

[files]
synth = "$synth"
odb   = "$eco/7_vt.odb"
gds   = "$eco/7_vt.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Only flavours change, between twins of one footprint, so the netlist
# differs from the closed top in sizes alone and every cell, pin, wire and
# via stays where it was.
[frozen]
start  = "$closed/6_final.odb"
keep   = ["logic", "placement", "pins", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "Vt-swap ECO on the closed, routed top"

# Leakage at the typical corner on the sign-off workload must fall below
# the closed top's (run P14: 1.0741 mW, SRAMs included).
[[goal]]
figure = "leakage_power_mw"
max    = 1.073

# The product's Vt mix, judged by the project's own script: it passes on
# the ECO database and fails once 40% of its cells are made SLVT.
[[fault]]
name    = "slvt_heavy_top"
needs   = ["$eco/7_vt.odb"]
build   = "openroad -python -no_splash -exit tests/vtmix/make_slvt_heavy.py $eco/7_vt.odb $eco/7_vt.odb 0.40"
command = "openroad -python -no_splash -exit flow/check_vt_mix.py --level top $eco/7_vt.odb"
says    = "FAIL  SLVT share"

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

# The tile as its own ECO left it, with that run's report
[[macro]]
name   = "neuron_tile"
lef    = "$tile_eco/views/neuron_tile.lef"
gds    = "$tile_eco/7_vt.gds"
lib    = { slow = "$tile_eco/views/neuron_tile_SS.lib", typical = "$tile_eco/views/neuron_tile_TT.lib", fast = "$tile_eco/views/neuron_tile_FF.lib" }
report = "$tile_signoff/report.json"

# ----------------------------------------------------------------------------
# Port budgets in shift mode
# ----------------------------------------------------------------------------

# As for the closed top: the scan ports keep 100 ps outside the block in
# the functional mode, and every port a quarter of 10 ns in shift mode.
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
