# Neuron update engine

The neuron update engine is the per-core block of a 144-core spiking neural
network processor that updates 1,024 adaptive exponential integrate-and-fire
neurons and Poisson sources at every time step. Sixteen update lanes, each
with a shift-and-add exp/log unit, a pipelined 32x16 multiplier and a xorshift
generator, sit in eight hardened `neuron_tile` partitions. The top,
`neuron_engine`, holds the eight SRAMs, the synaptic row port, the time-step
sequencer, the spike port and the AXI4-Lite register block. It is built on the
ASAP7 PDK for 800 MHz at the slow corner (SS, 0.63 V, 100 C).

![The top's layout, run P7: eight tiles in two rows of four, the SRAMs and the spine between them](runs/img/neuron_engine_gds.png)

## Targets and results

The design is **not signed off**: the tile is, the top is not (see the next
section). The figures come from the runs named in the last column, whose
records and table are in `runs/`: run T8 of the tile (built from an empty
build folder on commit `a88ef8a`, on a new machine, and signed off on it;
T7 before it had the same scripts but for the views' input slew limit),
run V5 of the tile's Vt ECO on T8 (commit `a88ef8a`, signed off), run P14
of the top (T8's views, commit `ac2fc6c`, from an empty build folder; its
ECO was still running when these figures were written, `runs/closure.rst`
section 14), and, for the top's earlier figures,
run P10 of the top (built from an empty build folder on commit `e7421d8`,
its ECO on `bb8b523`; a sign-off run on its GDS, made before its last ECO
session was found to have left 40 nets without wires, was kept as a
diagnostic and not recorded), and runs P11 and P12, P10's route with the ECO
of commits `accd193` and `f5ac0fe` plus `20ebfc1`, and run P13, the same
with commit `17d8086` (`runs/closure.rst` sections 12 and 13). P8's figures (stages of
`5152e5f` to `22df507`) are sign-off's physical checks. The RTL is frozen
at commit `ed92c62`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 updates in 20 cycles | `cycles_per_round` 20 | bench `+test=workload` |
| Latency, read to spike | at most 40 cycles | 38 on every lane, type and set | bench `+test=workload` |
| Tile setup, SS, 1.25 ns | met | +12.4 ps (signoff; T7 +16.8 ps) | T8 |
| Tile hold, SS / TT / FF | met | +29.5 / +18.4 / +9.5 ps (signoff; T7 +36.9 / +20.6 / +11.4 ps) | T8 |
| Tile DRC, LVS, IR, equivalence, gate simulation | clean | passed (signoff); IR 0.145% VDD, 0.133% VSS against 1%; gate simulation 18 of 18 | T8 |
| Tile Vt mix after its Vt ECO | SLVT at most 35%, RVT at least 30% | 4.4% SLVT, 86.8% RVT; leakage at TT 0.0421 mW (goal at most 0.1562 mW); SIGNOFF PASS | V5 |
| Top setup, SS | met | -34.1 ps after the route; -89.7 ps after the ECO (sign-off, not recorded) and -77.4 ps after P11's SS session, most endpoints behind seven hold buffers of the first ECO session's test-controls view on one register; -56.2 ps on 10 endpoints after P12's SS session; -8.7 ps on 1 endpoint (a tile-1 path to the result spine) on P13's GDS (sign-off's timing checks, `--only` run) | P10, P11, P12, P13 |
| Top hold | met | after P10's ECO: -6.8 ps functional at FF; shift mode -35.2, -23.2 and -13.4 ps at SS, TT and FF on the AXI input ports, which the ECO did not time; every hold check passed on P12 and on P13 (worst +14.3 ps; sign-off's timing checks, `--only` run) | P10, P12, P13 |
| Top slew and capacitance | within the Liberty limits | 14 pins over the slew limit at SS after P10's ECO (worst 440.3 ps against 320 ps; sign-off, not recorded); none on P13 (sign-off's electrical checks, `--only` run), which judge library pins only: tile input pins reach 1,652.9 ps at SS, unjudged, since the tile's views carry no slew limit | P10, P13 |
| Top clock slew at TT | at most 60 ps | passed after P10's and P12's ECO (sign-off's clock checks); 80.4 ps on the worst leaf after the route | P10, P12 |
| Top port skew at SS | at most 62.5 ps | 73.5 ps after P10's ECO (the spike queue's port registers early); passed on P12 after its clock plan delayed their four leaves (sign-off's clock checks, `--only` run) | P10, P12 |
| Top IR drop | at most 2% | VSS 0.88%, VDD 0.86% (signoff; P7 had 5.7% on VSS) | P8 |
| Top DRC, LVS, equivalence | clean | DRC and equivalence passed (signoff) in P7, P8 and P10; LVS passed in P7 and P8 and failed in P10 on the 40 nets without wires | P7, P8, P10 |
| Vt mix, tile (routed) | SLVT at most 35%, RVT at least 30% | 24.9% SLVT, 72.8% RVT | T8 |
| Vt mix, top (routed) | SLVT at most 35%, RVT at least 30% | 6.6% SLVT, 82.6% RVT after the route, before its ECO | P10 |
| Tile cells | corrected plan 54,000 (first estimate 22,000) | 54,425 after synthesis, 56,954 routed | T8 |
| Top own cells | corrected plan 27,000 (first estimate 16,000) | 27,355 after synthesis, 34,336 routed before the ECO (P8: 35,353) | P10 |
| Tile outline | 1.3:1 at 58% | die 92.448 x 118.800 um, core 88.128 x 114.480 um, 64.0% routed | T8 |
| Top outline | 1.6:1 at 52% | die 560.736 x 352.080 um, core 556.416 x 347.760 um, 53.0% routed | P8 |
| Plain channels between tiles | at most 12 um | 9.94 to 10.37 um | P8 |
| Spine registers | in the spine region | 232 of 232 | P8 |
| Scan chains, tile | stitched, shift checked | 2 chains of 1,512 flops; shift passes (1,640 cycles) | T7 |
| Scan chains, top | stitched, shift checked | 16 chains of 1,808 or 1,809 flops with the tiles' own gates; shift passes (on P7 and T5) | P7 |
| Coverage, top | 90% of lines and branches | 99.2% lines, 97.6% branches | CI |
| Coverage, tile | 90% of lines and branches | 98.5% lines, 97.1% branches | T8 |
| Mutants caught, top | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | CI |
| Mutants caught, tile | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | T8 |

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

The tile is signed off: on run T8, built from an empty build folder on a
new machine, `signoff run signoff/neuron_tile.toml --record` ended in
SIGNOFF PASS with 27 checks passed (both modes at SS, TT and FF, DRC, LVS,
IR, equivalence, the RTL check, gate simulation, coverage and mutants), as
it had on T6 and T7, and on T8's Vt ECO (run V5) `signoff run
signoff/neuron_tile.vt.toml --record` ended in SIGNOFF PASS with 29 checks
passed, as it had on T6's and T7's (runs V3 and V4). Their figures are in
`runs/signoff.csv`. T8's timing views carry the cell library's slew limit
on every input (`flow/view_limits.tcl`), which T7's did not.

The top is not signed off. Run P10 (P9's scripts on T7's views, from an
empty build folder on commit `e7421d8`) routed with 0 violations in 90
minutes, with -34.1 ps of setup at SS on four paths from tile 1 to the
result spine and -16.1 ps of hold at FF. Its ECO (`runs/closure.rst`,
sections 12 and 13) repaired hold at FF with 2,688 buffers and setup at SS
to +10.5 ps before its route, and reached GDS. A sign-off run on that GDS
found that the last FF session had left its 20 hold buffers' 40 nets
without wires (a counting fault in `flow/top/eco.tcl`), and read setup at SS
of -89.7 ps (194 of 202 endpoints behind seven hold buffers on one
register's output), shift-mode hold down to -35.2 ps on the AXI input ports
(a mode that the ECO had not timed, since OpenSTA leaves registers behind an
ICG with SE at 1 untimed), 14 slews over the limit on long wires into the
tiles, and 73.5 ps of port skew on the spike queue's early port registers.
Commit `accd193` fixed the open nets (with a check that stops a session on
an unrouted net), the shift mode (a plan per corner with its own SDC and the
ICG SE pins at 0), the long-wire slews (a buffer at each driver over the
limit) and the early port leaves (a delay below each), and run P11 repeated
the ECO from P10's route with them: the spike queue's port registers moved
from 615 to 645 ps against the row port's 703 ps, 158 buffers went before
52 shift-mode port-path pins, and the slew list fell from 14 pins to 4. Its
SS session still read -77.4 ps of setup at SS after its route: the seven
hold buffers on that register came from the first session's repair with the
test controls at 1 (not from the SS session, as first read), and the SS
session's clones and buffers were timed without wires, so its +10.5 ps was
optimistic. Run P12, P10's route with the ECO of commits `f5ac0fe` and
`20ebfc1` (no test-controls repair, SS setup repair by sizes and flavours
only, no repair_design at SS, shift plans that include register endpoints),
came to -56.2 ps of setup at SS on 10 endpoints after its SS session (TNS
-227.0 ps, against -5,966.4 ps in P11): nine are inputs of one SRAM behind
shift-mode buffers that the ECO placed at the SRAM's corner instead of its
pin, the tenth a tile-3 path. Its last FF session had nothing to mend, and
sign-off's timing checks on its GDS (`--only slack,electrical,clocks`, no
sign-off run) passed every hold check in both modes at every corner, port
skew and clock slew, and failed that setup and 5 slews (worst 349.1 ps).
Run P13 (commit `17d8086`) placed those buffers at their pins: sign-off's
timing checks on its GDS (`--only`, no sign-off run) passed every hold and
electrical check, port skew and clock slew, and setup at SS missed by
-8.7 ps on one endpoint, `u_tile1/rec_out_valid` to
`u_result_spine.data_out[64]`, behind a slew buffer at its driver that
drives 40.6 fF of wire to an `OR3x2`.
The build folder of those runs was not on the machine of the next runs, so
both levels were built again from an empty build folder: the tile as T8
(signed off, above) and the top as P14 on T8's views, whose inputs now
carry the cell library's slew limit. P14's first global route read
-25.6 ps of setup at SS on 46 endpoints behind 23 hold buffers in series
that the pre-route hold repair with the test controls at 1 had put on an
AXI register: with an ICG's SE at 1, OpenSTA starts the AXI clock at its
gate with no latency. With the gates' SE held at 0 in that repair (commit
`ac2fc6c`), the second start's global route read -19.0 ps on one endpoint,
and its detailed route -59.2 ps on two tile-1 paths to the result spine
(a placement BUFx2 driving 36.9 fF) and -11.6 ps of hold at FF, before its
ECO (`runs/closure.rst`, section 14). On views of T8's global route (run
P14e), the routed top's slew at the tiles' inputs was at most 315.9 ps,
against P13's 1,652.9 ps.
On this machine (15 cores at 2.0 GHz) the tile's detailed route
took 130 minutes and its ECO 101, each of the top's routes and ECO sessions
60 to 90 minutes, and a sign-off run of the top 100 minutes, 88 of them in
DRC.
Open, each with its figure in `signoff/pending`:

- Top setup: P13's -8.7 ps above; P14's ECO had not ended when this was
  written, and P14 has no sign-off run. Its FF session's route stopped
  three times on pins without access points (DRT-1231) and ended its main
  route at 576 violations before its clean-up rounds; the ECO's retry
  clears one such pin a start although a stop can name several
  (`runs/closure.rst`, section 14).
- Slew at the tiles' input pins: up to 1,652.9 ps at SS on the `param_`
  nets in P13, judged by neither the flow nor sign-off, since the tile's
  views carried no `max_transition` on their inputs. T8's views carry it,
  so the top's repair and sign-off judge it from P14 on; P14 has no
  sign-off run yet (`runs/closure.rst`, sections 13 and 14).
- Top gate simulation: sign-off's gate simulation of the top passed 18 of
  18 runs on P8 once the bench held assertions off until the first core
  reset was released (`runs/closure.rst`, section 6), and 18 of 18 on
  P10's final database (the sign-off run kept as a diagnostic). The weakness stays that a lane's schedule assertion
  is live from a random start until reset, in the RTL, and only the bench
  holds it off. A flag in the lane that holds the check off until the reset
  has acted was tried on commit `c71cc1b` and not kept: the tile's
  synthesis then gave another netlist (53,999 cells against 54,425, and
  54,247 with the flag and the check left out of synthesis by a define),
  since any change of the lane's source reorders the mapping, so the fix
  needs both levels built and signed off again from synthesis.
- Flat timing has not been run on P8 to P14.
- The nine bench runs take 58 to 78 s against the 40 s that `signoff`
  advises.
- Five tile and two top mutants survive; six are shown equivalent by the
  exhaustive exp/log check and one changes results only at record spacings
  that the schedule never allows (`runs/mutants.rst`).
- The top's Vt ECO (`make top-vt`) has run only on a copy of P7 (run V2,
  `runs/vt-eco.rst`); it must run on the closed top, and the leakage goal
  in `signoff/neuron_engine.vt.toml` must follow that run. No release was
  made.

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
| `tests/` | case files and their generator, model tests, tile bench, exp/log check, floorplan, Vt-mix, four-state, scan shift, view-limit and flat timing tests |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis, floorplan, grid, placement, scan, clock tree, routing, ECO, fill, stream, view and check scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table and records |
