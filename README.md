# Neuron update engine

The neuron update engine is the per-core block of a 144-core spiking neural
network processor that updates 1,024 adaptive exponential integrate-and-fire
neurons and Poisson sources at every time step. Sixteen update lanes, each
with a shift-and-add exp/log unit, a pipelined 32x16 multiplier and a xorshift
generator, sit in eight hardened `neuron_tile` partitions. The top,
`neuron_engine`, holds the eight SRAMs, the synaptic row port, the time-step
sequencer, the spike port and the AXI4-Lite register block. It is built on the
ASAP7 PDK for 800 MHz at the slow corner (SS, 0.63 V, 100 C).

![The top's layout, run P16, routing layers: eight tiles in two rows of four, the SRAMs on the west side and the spine between the rows](runs/img/neuron_engine_p16_gds.png)

## Targets and results

The design is signed off at every level on the build of 2026-12-24
(`runs/order.rst`), made from an empty build folder on this machine:
`make tile-views` and `make signoff`, then the top's last ECO session and
the steps after it, on commit `9fca294`, gave SIGNOFF PASS for the tile
(run T10), the tile's Vt ECO (V10), the top (P16) and the top's Vt ECO
(V11, 31 checks), and the project's own checks, the hand-off views (run H3) and their integrator check passed (`runs/order.rst`, section 4). That build carries the top's second RTL (commit
`6e25549`), which serves AXI accesses in the order in which they become
complete and keeps a phase from overtaking a held APPLY or RESEED (design
review, section 3, D1 to D3); the tile's RTL is release 1.0's.

Release 1.0 (commit `35871a1`: runs T9, V8, P15 and V9, hand-off H2,
`signoff run --release` passed on all four configurations,
`runs/release.rst`) is the previous signed-off build. Its RTL has the
defects D1 to D3, and a clean rebuild of it on another machine of this
kind missed port skew at SS (82.5 ps at `u_row_fifo.read_pointer[7]`),
since the ECO's clock plan measured port skew otherwise than sign-off
(`runs/order.rst`, section 3.4). The database a build gives depends on the
machine it runs on, not on the commit alone: T10's first routing pass read
13,014 violations, T9's 12,924 and the other machine's 13,083.

The figures come from the runs named in the last column; `runs/signoff.csv`
holds the figures of the sign-off runs of T10, V10, P16 and V11 (`--record`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 updates in 20 cycles | `cycles_per_round` 20 | bench `+test=workload` |
| Latency, read to spike | at most 40 cycles | 38 on every lane, type and set | bench `+test=workload` |
| Tile setup, SS, 1.25 ns | met | +16.9 ps (signoff; T9 +13.9 ps) | T10 |
| Tile hold, SS / TT / FF | met | +36.0 / +22.0 / +12.1 ps (signoff) | T10 |
| Tile DRC, LVS, IR, equivalence, gate simulation | clean | passed (signoff); IR 0.147% VDD, 0.135% VSS against 1%; gate simulation 18 of 18 | T10 |
| Tile Vt mix after its Vt ECO | SLVT at most 35%, RVT at least 30% | 4.5% SLVT, 86.7% RVT after 12,472 swaps; leakage at TT 0.0426 mW (goal at most 0.1562 mW); SIGNOFF PASS (29 checks) | V10 |
| Top setup, SS / TT / FF | met | +33.3 / +221.0 / +294.4 ps functional, +137.6 ps shift at SS (SIGNOFF PASS) | P16 |
| Top hold, SS / TT / FF | met | +34.9 / +26.1 / +14.0 ps functional, +34.9 / +25.0 / +14.0 ps shift (signoff) | P16 |
| Top slew and capacitance | within the Liberty limits, tile inputs included | 13 of 13 electrical items passed; worst slew 293.8 ps at `u_tile5/rec_in_data[26]` against 320 ps (signoff) | P16 |
| Top clock slew at TT | at most 60 ps | 53.0 ps (signoff) | P16 |
| Top port skew at SS | at most 62.5 ps (`clk`), 125 ps (`axi_clk`) | 40.7 ps, 44.0 ps (signoff) | P16 |
| Top IR drop | at most 2% | 1.02% VDD (7.17 mV), 0.88% VSS (signoff) | P16 |
| Top DRC, LVS, equivalence, gate simulation | clean | passed (signoff); gate simulation 18 of 18; power 62.30 mW at TT on the workload, the tiles' own runs included | P16 |
| Top Vt mix after its Vt ECO | SLVT at most 35%, RVT at least 30% | 1.7% SLVT, 95.5% RVT after 5,635 swaps, port paths kept; setup +20.2 ps at SS, hold +13.9 ps at FF; leakage at TT 1.0486 mW (goal at most 1.073 mW); SIGNOFF PASS (31 checks) | V11 |
| Vt mix, tile (routed) | SLVT at most 35%, RVT at least 30% | 25.0% SLVT, 72.8% RVT | T10 |
| Vt mix, top (routed) | SLVT at most 35%, RVT at least 30% | 7.7% SLVT, 80.5% RVT | P16 |
| Tile cells | corrected plan 54,000 (first estimate 22,000) | 54,425 after synthesis, 56,957 routed | T10 |
| Top own cells | corrected plan 27,000 (first estimate 16,000) | 27,181 after synthesis, 36,562 in the final database (fill, decap and taps left out) | P16 |
| Tile outline | 1.3:1 at 58% | die 92.448 x 118.800 um, core 88.128 x 114.480 um, 64.0% routed | T10 |
| Top outline | 1.6:1 at 52% | die 560.736 x 352.080 um, core 556.416 x 347.760 um, 53.3% after the ECO | P16 |
| Plain channels between tiles | at most 12 um | 9.94 to 10.37 um (`make own-checks`) | P16 |
| Spine registers | in the spine region | 232 of 232 (`make own-checks`) | P16 |
| Scan chains, tile | stitched, shift checked | 2 chains of 1,512 flops; shift checked in release 1.0's build (T9) | T9 |
| Scan chains, top | stitched, shift checked | 16 chains of 1,808 or 1,809 flops with T10's gate netlist in every tile; shift passes (1,937 cycles, Verilator) | P16 |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, Vt mix | 19 files a level from the Vt ECO databases; integrator check passes at SS and FF on both levels (`runs/order.rst`, section 4) | H3 |
| Coverage, top | 90% of lines and branches | 99.2% lines, 97.6% branches | CI |
| Coverage, tile | 90% of lines and branches | 98.5% lines, 97.1% branches | T10 |
| Mutants caught, top | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 (the locked bench alone catches the same) | P16 |
| Mutants caught, tile | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | T10 |

Timing is with 5% derate early and late, 40 ps setup and 10 ps hold
uncertainty. The SRAMs have a typical view only, so every slow-corner
figure on an SRAM path is an estimate made with a 10% derate.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the integration notes
(`doc/integration.rst`), the bit-exact reference model, the full-size RTL of
both levels, the self-checking testbench with nine runs and the top's second
bench `order_tb` (`tests/order`, four runs on the order of concurrent
requests, counted for coverage and mutants), an exhaustive check of the
exp/log unit against the model, the constraints of both modes and levels,
the flow of both levels from synthesis to GDS with scan stitching, clock
trees, routing, fill and ECO stages, the Vt ECO stages of both levels, the
hand-off views (`make handoff`) with the integrator's check, and power by
group (`runs/power.rst`).

The tile is signed off on run T10 and its Vt ECO on V10 (`runs/order.rst`,
section 2): SIGNOFF PASS with 27 and 29 checks. The top is signed off on
run P16 with SIGNOFF PASS and 29 checks: +33.3 ps of setup at SS and
+14.0 ps of hold at FF, both modes at every corner, port skew 40.7 ps and
clock slew 53.0 ps. Two sign-offs of P16 failed before that, each on clock
slew at TT alone (`runs/order.rst`, sections 3.3 to 3.5). The first showed
a register left on a trunk net; the port-skew figure of the same run
(58.9 ps) led to the cause of the clean rebuild's miss: the ECO's clock plan
measured port skew against the port registers' own mean with late
arrivals, and sign-off against the mean of all registers with the midpoint
of early and late arrivals. The ECO now ends with a clock session that
reads the finished database with sign-off's measure at SS and the clock
slew at TT, mends what it finds, and a port-skew check that fails the stage
over 55 ps. The second showed that moving port registers in that late
session loads other leaves, so the late session only swaps leaf drivers or
feeds them from higher up.
The top's Vt ECO (run V11) swapped 5,635 cells and signs off with 31
checks. Flat timing of P16 with T10 in every tile passes: +17.0 ps of setup
at SS and +13.7 ps of hold at FF in the functional mode, +137.6 ps of setup
at SS in the shift mode.

On this machine (15 cores) the tile's chain from synthesis to views took
1 h 41 min in this build, the top's to its route 52 minutes, its ECO
sessions 37, 29, 16 and 27 minutes, and a sign-off run of the top 38
minutes. Two top sign-off runs side by side exceed the machine's 47 GB (the
kernel stopped one in this build), so they run one after the other.

Open (the misses with their figures in `signoff/pending`):

- Power: the block draws 62.30 mW on the sign-off workload (P16), most of
  it in the SRAMs, whose clock pins draw in every cycle; gating each SRAM's
  clock with its chip enable would save about 16 mW, and gates on the
  free-running registers up to about 7 mW more (`runs/power.rst`,
  section 4, on P15). None of these is built.
- The ECO's first clock plan, on the route, still measures port skew
  against the port registers' own mean; only the last session and the
  final check use sign-off's measure. Moving the first plan to it changes
  the first ECO session and is not built.
- The tile's stages and the top's stages before the ECO still read the
  SDC before their parasitics, so their port budgets are timed against a
  reference register chosen without wires.
- Top gate simulation: the locked bench holds a lane's schedule assertion
  off until the first core reset is released (`runs/closure.rst`,
  section 6); the assertion is live from a random start until reset in the
  RTL.
- No shift-mode timing view is written and no view carries the derates
  (`runs/handoff.rst`, section 5); the SRAMs have a typical view only.
- The nine bench runs take 40 to 53 s against the 40 s that `signoff`
  advises.
- Five tile and two top mutants survive; six are shown equivalent by the
  exhaustive exp/log check and one changes results only at record spacings
  that the schedule never allows (`runs/mutants.rst`).
- `signoff run --release` was not run on this build, so the build is
  signed off and not released; release 1.0 stays the last release.

## RTL freeze and outlines

The tile's RTL is frozen at commit `ed92c62` and the top's at `6e25549`,
which mends the defects D1 to D3 (design review, section 3); from then on
an RTL change needs a reason from a report, a review or a failing test. The outlines below are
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
