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
table are in `runs/`: run T5 of the tile (built at commit `1413682`, its ECO
at `ed92c62`, signed off at `d5fe76c`) and run P7 of the top (built at
commit `e1b82da`). The RTL is frozen at commit `ed92c62`. The design is
**not signed off**: see the next section.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 updates in 20 cycles | `cycles_per_round` 20 | bench `+test=workload` |
| Latency, read to spike | at most 40 cycles | 38 on every lane, type and set | bench `+test=workload` |
| Tile setup, SS, 1.25 ns | met | +14.8 ps (signoff) | T5 |
| Tile hold, SS / TT / FF | met | +23.0 / +12.4 / +7.0 ps (signoff) | T5 |
| Tile DRC, LVS, IR, equivalence | clean | passed (signoff) | T5 |
| Top DRC, LVS, equivalence | clean | passed (signoff) | P7 |
| Top IR drop | at most 2% | VDD passes, VSS 5.7% (signoff) | P7 |
| Top setup, SS | met | -10.6 ps on one endpoint (signoff); -29.8 ps flat with the tiles' netlists | P7 |
| Top hold, SS / TT / FF | met | -15.1 / -18.7 / -17.8 ps functional, down to -31.5 ps in shift (signoff) | P7 |
| Vt mix, tile (routed) | SLVT at most 35%, RVT at least 30% | 25.2% SLVT, 72.6% RVT | T5 |
| Vt mix, top (routed) | SLVT at most 35%, RVT at least 30% | 7.7% SLVT, 80.9% RVT | P7 |
| Tile cells | plan 22,000 | 54,425 after synthesis, 56,456 routed | T5 |
| Top own cells | plan 16,000 | 27,355 after synthesis, 35,031 routed | P7 |
| Tile outline | 1.3:1 at 58% | die 92.448 x 118.800 um, core 88.128 x 114.480 um, 63.1% routed | T5 |
| Top outline | 1.6:1 at 52% | die 560.736 x 352.080 um, core 556.416 x 347.760 um, 53.0% routed | P7 |
| Plain channels between tiles | at most 12 um | 9.94 to 10.37 um | P7 |
| Scan chains, tile | stitched, shift checked | 2 chains of 1,512 flops; shift passes | T5 |
| Scan chains, top | stitched, shift checked | 16 chains of 1,808 or 1,809 flops with the tiles'; shift passes with tile stand-ins | P7 |
| Coverage, top | 90% of lines and branches | 99.2% lines, 97.6% branches | CI |
| Coverage, tile | 90% of lines and branches | 98.5% lines, 97.1% branches | CI |
| Mutants caught, top | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | CI |
| Mutants caught, tile | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | T5 |

Timing is with 5% derate early and late, 40 ps setup and 10 ps hold
uncertainty. The SRAMs have a typical view only, so every slow-corner
figure on an SRAM path is an estimate made with a 10% derate.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model, the full-size RTL of both levels (frozen at `ed92c62`), the
self-checking testbench with nine runs, an exhaustive check of the exp/log
unit against the model, the constraints of both modes and levels, the flow
of both levels from synthesis to GDS with scan stitching, clock trees,
routing and fill, and the tile's ECO stage.

The tile (run T5) is signed off: `signoff run signoff/neuron_tile.toml` ends
in SIGNOFF PASS with 26 checks passed, after the ECO that put back 22 port
buffers, with both modes timed at SS, TT and FF (+14.8 ps setup at SS,
+7.0 ps hold at FF), DRC, LVS, IR, equivalence, the RTL check, gate
simulation, coverage and mutants. Its figures are in `runs/signoff.csv`.

The top (run P7) reached GDS with no routing violation, and its full
`signoff` run ends in SIGNOFF FAIL with 22 checks passed: DRC, LVS, routing,
grid, equivalence, the RTL check, macros, placement, power (61.8 mW), the SDC
and constraint checks, bench, coverage, mutants and levels pass. Structure
and crossings failed there for entries that the configuration lacked and now
has. The other misses are listed below.

Open, each with its figure in `signoff/pending`:

- Top timing (run P7): setup -10.6 ps at SS on one tile-to-spine path; hold
  misses of up to -17.8 ps in the functional mode and -31.5 ps in the shift
  mode on paths from the row and AXI ports; 54 slew failures and one
  capacitance failure on long nets. None of these has had an ECO yet.
- Top clock: clock slew at TT of up to 66.7 ps against 60 ps on 18 AXI
  staging registers.
- Top IR drop: 5.7% on VSS against 2%, at one spot in the spine west of the
  tiles, while VDD passes. The cause in the grid is not found yet.
- Top gate simulation: every run stops on the lane's schedule assertion in
  a tile simulated as RTL from a random start, before the core reset has
  reached the lane. The assertion needs the same hold-off that the SRAM
  wrappers' got.
- Flat timing (`make flat-timing`): setup -29.8 ps at SS on the same path as
  the top's own run, 19 ps worse than through the tile's view; hold -15.5 ps
  at FF on 53 AXI register endpoints.
- Floorplan: 14 of the 232 mid-spine registers leave the spine region, and
  the register block is not held to the south edge.
- Scan: the top's shift simulation uses a stand-in of each tile's two chains
  (the tiles' own gates are shifted in the tile's run).
- Size: 54,425 cells a tile and 27,355 in the top after synthesis, against
  the plan's 22,000 and 16,000 (about 462,800 cells in all against 192,000).
  The locked size bounds (1.5 times 44,000 and 32,000) hold.
- The nine bench runs take 49 to 51 s together, against the 40 s that
  `signoff` advises for gate simulation and mutants.
- Six of the tile's mutants survive: four in the exp/log unit, shown
  unobservable only by an emulation of the unit, and two control mutants in
  the lane that no bench run tells apart. No better test has been written
  for them yet.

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
