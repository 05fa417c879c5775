# Neuron update engine

The neuron update engine is the per-core block of a 144-core spiking neural
network processor that updates 1,024 adaptive exponential integrate-and-fire
neurons and Poisson sources at every time step. Sixteen update lanes, each
with a shift-and-add exp/log unit, a pipelined 32x16 multiplier and a xorshift
generator, sit in eight hardened `neuron_tile` partitions. The top,
`neuron_engine`, holds the eight SRAMs, the synaptic row port, the time-step
sequencer, the spike port and the AXI4-Lite register block. It is built on the
ASAP7 PDK for 800 MHz at the slow corner (SS, 0.63 V, 100 C).

![The top's layout, run P15, routing layers: eight tiles in two rows of four, the SRAMs on the west side and the spine between the rows](runs/img/neuron_engine_p15_gds.png)

## Targets and results

Release 1.0 is signed off at every level. `make signoff` on commit
`f1fb1f0`, in a clone whose build folder had started empty and kept the
release build's stages (each redone only when its inputs' content
changes), passed every step: `signoff run` gave SIGNOFF PASS for the tile
(run T9), the tile's Vt ECO (V8), the top (P15) and the top's Vt ECO (V9),
and every own check, the hand-off views (run H2) and their integrator
check passed. `signoff run --release` then gave SIGNOFF PASS on each of
the four configurations on the same build (`runs/release.rst`, section 4:
tile 28, tile Vt ECO 30, top 30 and top Vt ECO 32 checks passed).
The tag `v1.0` names commit `35871a1`, which added the release record; its flow,
RTL, constraints and sign-off configurations equal those of `f1fb1f0`,
and it adds records, documents and a docs test that neither the build nor
`make signoff` reads.
The figures come from the runs named in the last column, whose records and
table are in `runs/`: T9 and V8 (`runs/release.rst` sections 2.2 and 2.3),
P15 and V9 (section 3), the release runs (section 4) and run H2
(`runs/handoff.rst`, section 6); `runs/signoff.csv` holds the figures that
`make signoff` on `f1fb1f0` recorded (`--record`), the same as those of
the first sign-offs of T9, V8, P15 and V9. The RTL is frozen at commit `ed92c62`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 updates in 20 cycles | `cycles_per_round` 20 | bench `+test=workload` |
| Latency, read to spike | at most 40 cycles | 38 on every lane, type and set | bench `+test=workload` |
| Tile setup, SS, 1.25 ns | met | +13.9 ps (signoff; T8 +12.4 ps) | T9 |
| Tile hold, SS / TT / FF | met | +34.8 / +21.3 / +9.6 ps (signoff; T8 +29.5 / +18.4 / +9.5 ps) | T9 |
| Tile DRC, LVS, IR, equivalence, gate simulation | clean | passed (signoff); IR 0.147% VDD, 0.135% VSS against 1%; gate simulation 18 of 18 | T9 |
| Tile Vt mix after its Vt ECO | SLVT at most 35%, RVT at least 30% | 4.5% SLVT, 86.9% RVT; leakage at TT 0.0425 mW (goal at most 0.1562 mW); SIGNOFF PASS | V8 |
| Top setup, SS / TT / FF | met | +53.4 / +198.2 / +270.8 ps functional, +50.1 ps shift at SS (SIGNOFF PASS; P14 +7.7 ps); flat timing +14.0 ps at SS (shift +50.1 ps), hold +12.5 ps at FF in both modes (`make flat-timing` on the sign-off runs of P15 and T9) | P15 |
| Top hold, SS / TT / FF | met | +16.3 / +19.9 / +12.5 ps, both modes (signoff) | P15 |
| Top slew and capacitance | within the Liberty limits, tile inputs included | 13 of 13 electrical items passed; worst slew 309.9 ps at `u_tile6/rec_in_data[39]` against 320 ps (signoff) | P15 |
| Top clock slew at TT | at most 60 ps | 54.6 ps (signoff) | P15 |
| Top port skew at SS | at most 62.5 ps (`clk`), 125 ps (`axi_clk`) | 47.0 ps, 34.4 ps (signoff) | P15 |
| Top IR drop | at most 2% | 1.22% VDD (8.56 mV), 0.85% VSS (signoff) | P15 |
| Top DRC, LVS, equivalence, gate simulation | clean | passed (signoff); gate simulation 18 of 18; power 62.04 mW at TT on the workload, the tiles' own runs included | P15 |
| Top Vt mix after its Vt ECO | SLVT at most 35%, RVT at least 30% | 1.2% SLVT, 96.2% RVT after 4,981 swaps, port paths kept; setup +20.2 ps at SS, hold +12.5 ps at FF; leakage at TT 1.0476 mW (goal at most 1.073 mW); SIGNOFF PASS (31 checks) | V9 |
| Vt mix, tile (routed) | SLVT at most 35%, RVT at least 30% | 25.0% SLVT, 72.8% RVT | T9 |
| Vt mix, top (routed) | SLVT at most 35%, RVT at least 30% | 5.1% SLVT, 84.9% RVT | P15 |
| Tile cells | corrected plan 54,000 (first estimate 22,000) | 54,425 after synthesis, 56,978 routed | T9 |
| Top own cells | corrected plan 27,000 (first estimate 16,000) | 27,355 after synthesis, 41,901 in the final database (fill, decap and taps left out) | P15 |
| Tile outline | 1.3:1 at 58% | die 92.448 x 118.800 um, core 88.128 x 114.480 um, 64.0% routed | T9 |
| Top outline | 1.6:1 at 52% | die 560.736 x 352.080 um, core 556.416 x 347.760 um, 53.5% after the ECO | P15 |
| Plain channels between tiles | at most 12 um | 9.94 to 10.37 um (`make own-checks`) | P15 |
| Spine registers | in the spine region | 232 of 232 (`make own-checks`) | P15 |
| Scan chains, tile | stitched, shift checked | 2 chains of 1,512 flops; shift passes (1,640 cycles, Icarus) | T9 |
| Scan chains, top | stitched, shift checked | 16 chains of 1,808 or 1,809 flops with T9's gate netlist in every tile; shift passes (1,937 cycles, Verilator) | P15 |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, Vt mix | 19 files a level from the Vt ECO databases; integrator check passes at SS and FF on both levels | H2 |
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

The tile is signed off on run T9, the release build's tile, and its Vt
ECO on run V8 (`runs/release.rst`, section 2): SIGNOFF PASS with 27 and 29
checks (both modes at SS, TT and FF, DRC, LVS, IR, equivalence, the RTL
check, gate simulation, coverage and mutants; the ECO adds the frozen
check, the Vt-mix fault and the leakage goal). The tile's ECO routes every
net again from its guides, and stops on any routing violation left.

The top is signed off on run P15, the release build's top
(`runs/release.rst`, section 3), with SIGNOFF PASS and 29 checks: +53.4 ps
of setup at SS (P14 +7.7 ps) and +12.5 ps of hold at FF, both modes at
every corner. Its first sign-off (ECO of commit `c2dca42`) missed
shift-mode hold on 15 AXI write-data ports by up to 23.6 ps, since the
ECO's sessions read the SDC before the extraction and the SDC's
`at_mean_arrival` picked another reference register for the ports than
sign-off does; commit `07679f0` reads the parasitics first. Flat timing on
that first database read -1.2 ps at SS into `u_tile5/rec_data_q[50]`,
where the tile's view read +66.8 ps, since the view's scalar port
constraints ignore the 232.8 ps of slew at the tile's pin; commit
`bbaad05` buffers such tile inputs. Flat timing on P15 with T9 in every
tile passes: +14.0 ps of setup at SS and +12.5 ps of hold at FF in the
functional mode, +50.1 and +12.5 ps in the shift mode. The top's Vt ECO
(run V9) signs off with 31 checks. Runs P10 to P14 and their causes are in
`runs/closure.rst`.

On this machine (15 cores at 2.0 GHz) the tile's chain from synthesis to
views takes about 85 minutes, the top's to its route about 45, its ECO 50
to 170 minutes (`runs/release.rst`, section 3.3), a sign-off run of the
top 25 minutes, and `make signoff` on a build whose stages are all up to
date 93 minutes (every sign-off run, the own checks and the hand-off check
run again).

Open (the misses with their figures in `signoff/pending`):

- Power: the block draws 62.04 mW on the sign-off workload (P15), 40.34 mW
  of it in the SRAMs, whose clock pins draw in every cycle; gating each
  SRAM's clock with its chip enable would save about 16 mW, and gates on
  the free-running registers up to about 7 mW more. None of these is built
  (`runs/power.rst`, section 4), since each changes the frozen RTL and
  needs both levels closed again.
- The ECO's SS session on P15 stuck at 38 M2 shorts for three clean-up
  rounds (about 100 minutes) that the check session, a new session, routed
  clean at once; a fall-back to a new session is not made yet.
- The tile's stages and the top's stages before the ECO still read the
  SDC before their parasitics, so their port budgets are timed against a
  reference register chosen without wires; the tile signed off on them and
  the top's ECO times its ports again, but this is not changed yet.
- Top gate simulation: the bench holds a lane's schedule assertion off
  until the first core reset is released (`runs/closure.rst`, section 6);
  the assertion is live from a random start until reset in the RTL. A flag
  in the lane was tried on commit `c71cc1b` and not kept, since any change
  of the lane's source gives another tile netlist and needs both levels
  built and signed off again.
- No shift-mode timing view is written and no view carries the derates
  (`runs/handoff.rst`, section 5); the SRAMs have a typical view only.
- The nine bench runs take 42 to 78 s against the 40 s that `signoff`
  advises.
- Five tile and two top mutants survive; six are shown equivalent by the
  exhaustive exp/log check and one changes results only at record spacings
  that the schedule never allows (`runs/mutants.rst`).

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
timing view, with its bad-input cases (`tests/views`), and the pin-table
generator with a parse of every document and record by docutils, warnings
as errors (`tests/doc`).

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
- Python 3.11 with NumPy, pytest and docutils (`.ci/run` installs pytest
  and docutils).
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
