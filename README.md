# Neuron update engine

The neuron update engine is the per-core block of a 144-core spiking neural
network processor that updates 1,024 adaptive exponential integrate-and-fire
neurons and Poisson sources at every time step. Sixteen update lanes, each
with a shift-and-add exp/log unit, a pipelined 32x16 multiplier and a xorshift
generator, sit in eight hardened `neuron_tile` partitions. The top,
`neuron_engine`, holds the eight SRAMs, the synaptic row port, the time-step
sequencer, the spike port and the AXI4-Lite register block. It is built on the
ASAP7 PDK for 800 MHz at the slow corner (SS, 0.63 V, 100 C).

![Placed top level](runs/img/neuron_engine_place.png)

## Targets and results

The figures come from commit `deabf6a` and the runs named in the last column
(records and the run table in `runs/`). The design is **not signed off**.
Both levels stop at placement, and `signoff` has so far judged the function
(lock, design, bench, coverage and mutants) and, in early runs, the
constraints and taps.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 updates in 20 cycles | `cycles_per_round` 20 | bench `+test=workload` |
| Latency, read to spike | at most 40 cycles | 38 on every lane, type and set | bench `+test=workload` |
| Tile placed WNS at SS, 1.25 ns | no worse than -62 ps | +42.8 ps, TNS 0 | T3 |
| Top placed WNS at SS, 1.25 ns | no worse than -62 ps | -1.7 ps, TNS -1.7 ps | P4 |
| Vt mix, tile (placed) | SLVT at most 35%, RVT at least 30% | 25.7% SLVT, 72.2% RVT | T3 |
| Vt mix, top (placed) | SLVT at most 35%, RVT at least 30% | 5.8% SLVT, 79.6% RVT | P4 |
| Tile cells | plan 22,000 | 54,425 after synthesis | T3 |
| Top own cells | plan 16,000 | 27,202 after synthesis | P4 |
| Tile outline | 1.3:1 at 58% | die 92.448 x 118.800 um, 1.299:1, 58.0% | T3 |
| Top outline | 1.6:1 at 52% | die 560.736 x 352.080 um, 1.600:1, 52.3% | P4 |
| Plain channels between tiles | at most 12 um | 9.94 to 10.37 um | P4 |
| Coverage, top | 90% of lines and branches | 99.2% lines, 97.6% branches | CI |
| Coverage, tile | 90% of lines and branches | 98.5% lines, 97.1% branches | CI |
| Mutants caught, top | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | CI |
| Mutants caught, tile | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | CI |

Timing is at SS with ideal clocks, 5% derate and 40 ps uncertainty. The SRAMs
have a typical view only, so every slow-corner figure on an SRAM path is an
estimate made with a 10% derate. Hold has not been repaired or signed yet.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the bit-exact reference
model, the full-size RTL of both levels, the self-checking testbench with nine
runs, an exhaustive check of the exp/log unit against the model, the
constraints of both modes and levels, and the flow of both levels through
placement.

Open, each with its figure in `signoff/pending`:

- Routing, GDS, views from routed databases and a full `signoff` run at both
  levels: not reached. The tile has its clock tree (+38.4 ps setup at SS,
  +5.3 and +5.8 ps hold at SS and FF) and a global route with no overflow
  (-18.6 ps at SS), and its first detailed route was stopped unfinished with
  4,026 violations (run T4). The top has no clock tree yet.
- Top setup at placement: -1.7 ps on one endpoint, within the 62 ps allowed
  at this stage but not closed. 7 slew failures are left at the top and 15
  in the tile.
- Scan chains: flops are swapped to scan flops at both levels, the chains are
  not stitched, and no scan shift simulation exists yet.
- Own script still to write: flat timing across the hierarchy.
- Size: 54,425 cells a tile and 27,202 in the top after synthesis, against
  the plan's 22,000 and 16,000 (about 462,600 cells in all against 192,000).
  The locked size bounds (1.5 times 44,000 and 32,000) hold.
- Floorplan: 14 of the 232 mid-spine registers leave the spine region in
  detailed placement, and the register block is not held to the south edge.
- The nine bench runs take 72 s together, against the 40 s that `signoff`
  advises for gate simulation and mutants.
- Four of the tile's mutant survivors change no output for any input that the
  exp/log unit can receive, by an emulation of the unit; this is not proved.

## Building and testing

The test command is `make -j 4 ci`. It runs the model's tests, the tile's unit
bench, the exhaustive exp/log check, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the tile's flow through global placement with its checks,
`signoff run --early` on both levels, the floorplan and scan check, the
Vt-mix check (`flow/check_vt_mix.py`) on the placed tile, and a four-state
Icarus run of both levels after reset (`tests/fourstate`), in which no
control output may be unknown.

| Command | What it does |
|---|---|
| `make -j 4 ci` | every check above, four at a time |
| `make tile-views` | tile synthesis, floorplan, grid, placement and its LEF and Liberty views |
| `make top-place` | top synthesis, floorplan, grid and placement on the tile's views |
| `make floorplan-check` | floorplan and scan targets of the placed databases |
| `openroad -python -no_splash -exit flow/check_vt_mix.py --level top build/neuron_engine/4_place.odb` | Vt mix of a placed level |

The build folder `build/` is made on first use. Every stage writes its
database there and is redone only when the content of its inputs changes.

## Tools

The project needs these tools, installed on the machine:

- `signoff` 1.6d, the sign-off command. Only its SIGNOFF PASS signs a level off.
- OpenROAD 26Q2 with OpenSTA, Yosys 0.69 with `read_slang`, Verilator 5.046.
- Python 3.11 with NumPy and pytest (`.ci/run` installs pytest).
- The ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `tb/` | top-level testbench and the behavioural SRAM models |
| `model/` | bit-exact reference model (Python) |
| `tests/` | case files and their generator, model tests, tile bench, exp/log check, floorplan check test |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis, floorplan, grid, placement and view scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table and records |
