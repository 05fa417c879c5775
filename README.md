# Neuron update engine

The neuron update engine is the per-core block of a 144-core spiking neural
network processor that updates 1,024 adaptive exponential integrate-and-fire
neurons and Poisson sources at every time step. Sixteen update lanes, each
with a shift-and-add exp/log unit, a pipelined 32x16 multiplier and a xorshift
generator, sit in eight hardened `neuron_tile` partitions. The top,
`neuron_engine`, holds the eight SRAMs, the synaptic row port, the time-step
sequencer, the spike port and the AXI4-Lite register block. It is built on the
ASAP7 PDK for 800 MHz at the slow corner (SS, 0.63 V, 100 C).

![Routed tile, M2 to M6](runs/img/neuron_tile_gds.png)

## Targets and results

The figures come from the runs named in the last column, whose records and
table are in `runs/`: run T6 of the tile (its ECO stage at commit `5152e5f`,
views at `22df507`, signed off on the tree of commit `a3f09d3`) and run P8
of the top (stages of `5152e5f` to `22df507` up to detailed routing, timed
by sign-off's physical checks before its ECO). The RTL is frozen at commit
`ed92c62`. The design is **not signed off**: the tile is, the top is not
(see the next section).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 updates in 20 cycles | `cycles_per_round` 20 | bench `+test=workload` |
| Latency, read to spike | at most 40 cycles | 38 on every lane, type and set | bench `+test=workload` |
| Tile setup, SS, 1.25 ns | met | +12.5 ps (signoff) | T6 |
| Tile hold, SS / TT / FF | met | +33.8 / +20.4 / +10.8 ps (signoff) | T6 |
| Tile DRC, LVS, IR, equivalence | clean | passed (signoff); IR 0.15% against 1% | T6 |
| Top setup, SS | met | +14.5 ps, met in both modes at every corner, before the ECO | P8 |
| Top hold | met | -20.5 ps functional (FF, 114 endpoints), -56.0 ps shift (SS) | P8 |
| Top slew and capacitance | within the Liberty limits | 29 slews over 320 ps at SS (worst 419 ps), no capacitance miss | P8 |
| Top clock slew at TT | at most 60 ps | 88.0 ps on 25 AXI register pins | P8 |
| Top IR drop | at most 2% | VSS 0.88%, VDD 0.86% (signoff; P7 had 5.7% on VSS) | P8 |
| Top DRC, LVS, equivalence | clean | passed (signoff), 0 routing violations in P8 | P7, P8 |
| Vt mix, tile (routed) | SLVT at most 35%, RVT at least 30% | 25.0% SLVT, 72.8% RVT | T6 |
| Vt mix, top (routed) | SLVT at most 35%, RVT at least 30% | 6.4% SLVT, 83.2% RVT | P8 |
| Tile cells | corrected plan 54,000 (first estimate 22,000) | 54,425 after synthesis, 56,957 routed | T6 |
| Top own cells | corrected plan 27,000 (first estimate 16,000) | 27,355 after synthesis, 35,353 routed | P8 |
| Tile outline | 1.3:1 at 58% | die 92.448 x 118.800 um, core 88.128 x 114.480 um, 64.0% routed | T6 |
| Top outline | 1.6:1 at 52% | die 560.736 x 352.080 um, core 556.416 x 347.760 um, 53.0% routed | P8 |
| Plain channels between tiles | at most 12 um | 9.94 to 10.37 um | P8 |
| Spine registers | in the spine region | 232 of 232 | P8 |
| Scan chains, tile | stitched, shift checked | 2 chains of 1,512 flops; shift passes | T6 |
| Scan chains, top | stitched, shift checked | 16 chains of 1,808 or 1,809 flops with the tiles' own gates; shift passes (on P7 and T5) | P7 |
| Coverage, top | 90% of lines and branches | 99.2% lines, 97.6% branches | CI |
| Coverage, tile | 90% of lines and branches | 98.5% lines, 97.1% branches | T6 |
| Mutants caught, top | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | CI |
| Mutants caught, tile | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | T6 |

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
hand-off views (`make handoff`) with the integrator's check, and power by
group (`runs/power.rst`).

The tile (run T6) is signed off: `signoff run signoff/neuron_tile.toml` ends
in SIGNOFF PASS with 27 checks passed, both modes timed at SS, TT and FF
(+12.5 ps setup at SS, +10.8 ps hold at FF), DRC, LVS, IR, equivalence, the
RTL check, gate simulation, coverage and mutants. Its figures are in
`runs/signoff.csv`.

The top is not signed off. Run P8 closed setup (+14.5 ps at SS), IR drop
(VSS from 5.7% to 0.88%, since two spine rails had no via to any strap), the
spine region and most of the slews, but hold, clock slew, port skew and 29
slews remain, and its ECO stage did not finish (`runs/closure.rst`). Open, each with its figure in `signoff/pending`:

- Top hold and the tree: the SRAMs' clock pins hung on long wires from their
  taps in P8, so they were clocked 120 ps early at SS and 105 ps late at FF,
  and hold repair at FF cost up to 154 ps of setup at SS. The tree now puts
  each macro's driver halfway to its pin and a buffer beside it (run P9,
  started and not finished).
- Top electrical and clocks: 29 slews at SS, 13 AXI address inputs without a
  port buffer, clock slew of 88.0 ps at TT on the AXI registers and port
  skew of 92.4 ps on nine row-port registers (P8).
- Top gate simulation: the lane's schedule assertion is live before the
  core reset reaches a tile simulated from a random start. Every hold-off
  that passes sign-off's design check changes the tile's synthesized netlist
  (`runs/closure.rst`, section 6), so it waits for the next full rebuild.
- Flat timing has not been run on P8.
- The nine bench runs take 58 to 62 s under load against the 40 s that
  `signoff` advises.
- Five tile and two top mutants survive; six are shown equivalent by the
  exhaustive exp/log check and one changes results only at record spacings
  that the schedule never allows (`runs/mutants.rst`).
- The Vt-mix ECO stages (`make tile-vt`, `make top-vt`, each with its own
  sign-off configuration and a `[frozen]` table) were run only on copies of
  T5 and P7 (runs V1 and V2, `runs/vt-eco.rst`): the tile's leakage fell by
  72.5% at 4.7% SLVT with no new violation, and its sign-off failed only
  `record`. They must run again on the closed databases, and the leakage
  goals in `signoff/*.vt.toml` follow those runs. No release was made.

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
stitched tile with its crossed- and open-chain cases (`tests/scan`).

| Command | What it does |
|---|---|
| `make -j 4 ci` | every check above, four at a time |
| `make tile-views` | the tile from synthesis to GDS, its ECO, and its LEF and Liberty views, one corner a session |
| `make top-final` | the top from synthesis to GDS on the tile's views |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks (`own-checks`); outside CI |
| `make own-checks` | Vt mix and floorplan of both final databases, scan shift of both levels, flat timing, four-state run |
| `make flat-timing` | both levels' final netlists and extracted wires in OpenSTA, setup at SS and hold at FF |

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
| `tests/` | case files and their generator, model tests, tile bench, exp/log check, floorplan, Vt-mix, four-state, scan shift and flat timing tests |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis, floorplan, grid, placement, scan, clock tree, routing, ECO, fill, stream, view and check scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table and records |
