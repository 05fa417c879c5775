# Neuron update engine

The neuron update engine is the per-core block of a 144-core spiking neural
network processor that updates 1,024 adaptive exponential integrate-and-fire
neurons and Poisson sources at every time step. Sixteen update lanes, each
with a shift-and-add exp/log unit, a pipelined 32x16 multiplier and a xorshift
generator, sit in eight hardened `neuron_tile` partitions. The top,
`neuron_engine`, holds the eight SRAMs, the synaptic row port, the time-step
sequencer, the spike port and the AXI4-Lite register block. It is built on the
ASAP7 PDK for 800 MHz at the slow corner (SS, 0.63 V, 100 C).

![The top's layout, run P14, routing layers: eight tiles in two rows of four, the SRAMs on the west side and the spine between the rows](runs/img/neuron_engine_p14_gds.png)

## Targets and results

Both levels have been signed off as closed designs: `signoff run` gave
SIGNOFF PASS for the tile (runs T8 and T9), the top (run P14) and the Vt
ECOs (runs V5, V7 and V8). The release build, `make signoff` from an empty
build folder on a new machine (`runs/release.rst`), has rebuilt and signed
off the tile and its Vt ECO (T9 and V8, commit `c2dca42`) and routed the
top (P15); the top's ECO, its sign-off, its Vt ECO, flat timing and the
hand-off views of that build had not ended at commit time. Not closed yet:
flat timing missed setup by 1.6 ps on one path of P14, and the release
1.0 is not made (see the next section).
The figures come from the runs named in the last column, whose records and table are in `runs/`:
run T9 of the tile and its Vt ECO V8 (the release build, commit `c2dca42`,
figures in `runs/signoff.csv`), run P14 of the top on T8's
views (route of commit `ac2fc6c`, ECO of commit `172bd01` but for its FF
session, made on `89cf781`; `runs/closure.rst` section 14; figures from
its sign-off run of commit `a1348a1`), run
V7 of the top's Vt ECO (commit `dd88974`, signed off), and, for
earlier figures, run P8 (sign-off's physical checks of stages of `5152e5f`
to `22df507`). The RTL is frozen at commit `ed92c62`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 updates in 20 cycles | `cycles_per_round` 20 | bench `+test=workload` |
| Latency, read to spike | at most 40 cycles | 38 on every lane, type and set | bench `+test=workload` |
| Tile setup, SS, 1.25 ns | met | +13.9 ps (signoff; T8 +12.4 ps) | T9 |
| Tile hold, SS / TT / FF | met | +34.8 / +21.3 / +9.6 ps (signoff; T8 +29.5 / +18.4 / +9.5 ps) | T9 |
| Tile DRC, LVS, IR, equivalence, gate simulation | clean | passed (signoff); IR 0.147% VDD, 0.135% VSS against 1%; gate simulation 18 of 18 | T9 |
| Tile Vt mix after its Vt ECO | SLVT at most 35%, RVT at least 30% | 4.5% SLVT, 86.9% RVT; leakage at TT 0.0425 mW (goal at most 0.1562 mW); SIGNOFF PASS | V8 |
| Top setup, SS / TT / FF | met | +7.7 / +199.5 / +281.4 ps functional, +160.7 ps shift at SS (SIGNOFF PASS; P13 -8.7 ps); flat -1.6 ps at SS on one path | P14 |
| Top hold, SS / TT / FF | met | +23.9 / +18.5 / +14.9 ps, both modes (signoff) | P14 |
| Top slew and capacitance | within the Liberty limits, tile inputs included | 13 of 13 electrical items passed (signoff) | P14 |
| Top clock slew at TT | at most 60 ps | 52.1 ps (signoff) | P14 |
| Top port skew at SS | at most 62.5 ps (`clk`), 125 ps (`axi_clk`) | 57.7 ps, 47.8 ps (signoff) | P14 |
| Top IR drop | at most 2% | 1.24%, 8.7 mV (signoff) | P14 |
| Top DRC, LVS, equivalence, gate simulation | clean | passed (signoff); gate simulation 18 of 18 | P14 |
| Top Vt mix after its Vt ECO | SLVT at most 35%, RVT at least 30% | 1.6% SLVT, 95.5% RVT, port paths kept; leakage at TT 1.0475 mW (goal at most 1.073 mW); SIGNOFF PASS (V6, which swapped port paths, missed setup by 2.8 ps) | V7 |
| Vt mix, tile (routed) | SLVT at most 35%, RVT at least 30% | 25.0% SLVT, 72.8% RVT | T9 |
| Vt mix, top (routed) | SLVT at most 35%, RVT at least 30% | 6.2% SLVT, 82.8% RVT | P14 |
| Tile cells | corrected plan 54,000 (first estimate 22,000) | 54,425 after synthesis, 56,978 routed | T9 |
| Top own cells | corrected plan 27,000 (first estimate 16,000) | 27,355 after synthesis, 37,254 after the ECO | P14 |
| Tile outline | 1.3:1 at 58% | die 92.448 x 118.800 um, core 88.128 x 114.480 um, 64.0% routed | T9 |
| Top outline | 1.6:1 at 52% | die 560.736 x 352.080 um, core 556.416 x 347.760 um, 53.3% after the ECO | P14 |
| Plain channels between tiles | at most 12 um | 9.94 to 10.37 um | P8 |
| Spine registers | in the spine region | 232 of 232 | P8 |
| Scan chains, tile | stitched, shift checked | 2 chains of 1,512 flops; shift passes (1,640 cycles) | T7 |
| Scan chains, top | stitched, shift checked | 16 chains of 1,808 or 1,809 flops with the tiles' own gates; shift passes (on P7 and T5) | P7 |
| Coverage, top | 90% of lines and branches | 99.2% lines, 97.6% branches | CI |
| Coverage, tile | 90% of lines and branches | 98.5% lines, 97.1% branches | T9 |
| Mutants caught, top | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | CI |
| Mutants caught, tile | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | T9 |

Timing is with 5% derate early and late, 40 ps setup and 10 ps hold
uncertainty. The SRAMs have a typical view only, so every slow-corner
figure on an SRAM path is an estimate made with a 10% derate.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the integration notes
(`doc/integration.rst`), the bit-exact reference model, the full-size RTL of
both levels (frozen at `ed92c62`), the self-checking testbench with nine
runs, an exhaustive check of the exp/log unit against the model, the
constraints of both modes and levels, the flow of both levels from synthesis
to GDS with scan stitching, clock trees, routing, fill and ECO stages, the
Vt ECO stages of both levels, the hand-off views (`make handoff`) with the
integrator's check, and power by group (`runs/power.rst`).

The tile is signed off on run T9, the release build's tile, and its Vt ECO
on run V8 (`runs/release.rst`): the tile's ECO now routes every net again
from its guides, since routing only its touched nets stopped on a pin
without an access point and the same-session fallback stuck at 501
violations, which the stage then passed on unnoticed; it now stops on any
violation left. Before that, on run T8, built from an empty build folder on a
new machine, `signoff run signoff/neuron_tile.toml --record` ended in
SIGNOFF PASS with 27 checks passed (both modes at SS, TT and FF, DRC, LVS,
IR, equivalence, the RTL check, gate simulation, coverage and mutants), as
it had on T6 and T7, and on T8's Vt ECO (run V5) `signoff run
signoff/neuron_tile.vt.toml --record` ended in SIGNOFF PASS with 29 checks
passed, as it had on T6's and T7's (runs V3 and V4). Their figures are in
`runs/signoff.csv`. T8's timing views carry the cell library's slew limit
on every input (`flow/view_limits.tcl`), which T7's did not.

The top is signed off on run P14. Runs P10 to P13 (`runs/closure.rst`,
sections 12 and 13) ended between -89.7 and -8.7 ps of setup at SS, each on
a cause that the next one took out: hold buffers from a repair with the
test controls at 1, clones and buffers timed without wires, shift-mode
buffers at an SRAM's corner, and a slew buffer left on a tile-1 path to the
result spine. The build folder of those runs was not on the machine of the
next ones, so both levels were built again from an empty build folder: the
tile as T8 and the top as P14 on T8's views, which now carry the cell
library's slew limit on every input (P13 had put up to 1,652.9 ps on the
tiles' `param_` pins, judged by nothing). P14's ECO needed four changes
(`runs/closure.rst`, section 14): its first session routes every net again
from its guides, since routing only its 2,684 touched nets against the kept
wires stopped three times on pins without access points and stuck at 576
violations; the later sessions route only their touched nets; a slew miss
at any input pin gets a buffer halfway along its wire; and the SS session
sizes setup first and swaps no pins, so that it times every net on its
extracted wires. P14's first sign-off run passed 28 checks and failed
`slack` only on its pending row: every one of its 42 timing items passed.
With the row taken off `signoff/pending` (commit `a1348a1`), `make
signoff-top SIGNOFF_FLAGS="--record -j 8"` on the same GDS ended in
**SIGNOFF PASS** with 29 checks passed, with +7.7 ps of setup at SS (a
tile-1 path to the result spine) and +14.9 ps of hold at FF.
On this machine (15 cores at 2.0 GHz) the tile's chain from synthesis to
views takes about 70 minutes, the top's to its route about 45, its ECO
about an hour, and a sign-off run of the top 40 minutes.
Open (the misses with their figures in `signoff/pending`):

- Top margins: setup at SS is +7.7 ps against the ECO's 25 ps aim, on a
  path whose placement BUFx2 (`place6844`) the SS session left in place
  (`runs/closure.rst`, section 14); hold at FF is +14.9 ps.
- Top gate simulation: sign-off's gate simulation of the top passed 18 of
  18 runs on P8 once the bench held assertions off until the first core
  reset was released (`runs/closure.rst`, section 6), and 18 of 18 on
  P10's final database (the sign-off run kept as a diagnostic) and on P14's. The weakness stays that a lane's schedule assertion
  is live from a random start until reset, in the RTL, and only the bench
  holds it off. A flag in the lane that holds the check off until the reset
  has acted was tried on commit `c71cc1b` and not kept: the tile's
  synthesis then gave another netlist (53,999 cells against 54,425, and
  54,247 with the flag and the check left out of synthesis by a define),
  since any change of the lane's source reorders the mapping, so the fix
  needs both levels built and signed off again from synthesis.
- Flat timing on P14 with T8 (`make flat-timing`, both modes): setup at SS
  -1.6 ps on the same tile-1 path in the functional mode (+7.7 ps through
  the tile's view), hold at FF +14.4 ps; the shift mode passes (+160.7 and
  +14.8 ps).
- The nine bench runs take 42 to 78 s against the 40 s that `signoff`
  advises.
- Five tile and two top mutants survive; six are shown equivalent by the
  exhaustive exp/log check and one changes results only at record spacings
  that the schedule never allows (`runs/mutants.rst`).
- The release build (`make signoff` from an empty build folder, commit
  `c2dca42`) had signed off the tile and its Vt ECO and routed the top
  when it was stopped; the top's ECO (with the move of cells back onto
  their setup paths, `flow/top/move_plan.tcl`, not yet run to its end), the
  top's sign-off, its Vt ECO, flat timing, the own checks and the hand-off
  views (`make handoff`) of that build, and release 1.0, are still to come.
  The integration notes and `runs/power.rst` still give the figures of
  runs P7, T5 and P8. (The top's Vt ECO is closed by run V7; run V6, which
  swapped the top's port paths, missed setup at SS by 2.8 ps in sign-off,
  `runs/vt-eco.rst` sections 7 and 8.)

## RTL freeze and outlines

The RTL is frozen at commit `ed92c62`; from then on an RTL change needs a
reason from a report, a review or a failing test. The outlines below are
held as the area goal.

| Level | Die | Core |
|---|---|---|
| `neuron_tile` | 92.448 x 118.800 um | 88.128 x 114.480 um |
| `neuron_engine` | 560.736 x 352.080 um | 556.416 x 347.760 um |

## Building and testing

The test command is `make -j 4 ci`. It runs the model's tests, the tile's unit
bench, the exhaustive exp/log check, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the tile's flow through global placement and scan stitching
with its checks, `signoff run --early` on both levels, the floorplan and scan
check, the Vt-mix check (`flow/check_vt_mix.py`) on the stitched tile, a
four-state Icarus run of both levels after reset (`tests/fourstate`), in
which no control output may be unknown, and the scan shift simulation of the
stitched tile with its crossed- and open-chain cases (`tests/scan`), and
the test of the slew limit that the view writers put on every input of a
timing view, with its bad-input cases (`tests/views`).

| Command | What it does |
|---|---|
| `make -j 4 ci` | every check above, four at a time |
| `make tile-views` | the tile from synthesis to GDS, its ECO, and its LEF and Liberty views, one corner a session |
| `make top-final` | the top from synthesis to GDS on the tile's views |
| `make signoff` | both levels to GDS with their ECOs, `signoff run` on each closed level and each Vt ECO, the project's own checks (`own-checks`), the hand-off views and their integrator check; the tile's sign-off and Vt ECO run beside the top's build; outside CI |
| `make handoff` | the hand-off views of both levels from the Vt ECO databases, with their manifest (`make handoff-check` reads them as an integrator) |
| `make own-checks` | Vt mix and floorplan of both final databases, scan shift of both levels, flat timing, four-state run |
| `make flat-timing` | both levels' final netlists and extracted wires in OpenSTA, setup at SS and hold at FF, in both modes |

The build folder `build/` is made on first use. Every stage writes its
database there and is redone only when the content of its inputs changes.
Detailed routing runs on eight threads and every other stage on four.

## Tools

The project needs these tools, installed on the machine:

- `signoff` 1.6d, the sign-off command. Only its SIGNOFF PASS signs a level off.
- OpenROAD 26Q2 with OpenSTA, Yosys 0.69 with `read_slang`, Verilator 5.046,
  Icarus Verilog 13 and KLayout 0.30.
- Python 3.11 with NumPy and pytest (`.ci/run` installs pytest).
- The ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | top-level testbench and the behavioural SRAM models |
| `model/` | bit-exact reference model (Python) |
| `tests/` | case files and their generator, model tests, tile bench, exp/log check, floorplan, Vt-mix, four-state, scan shift, view-limit and flat timing tests |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis, floorplan, grid, placement, scan, clock tree, routing, ECO, fill, stream, view and check scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table and records |
