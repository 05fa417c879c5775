..
   ============================================================================
   tile-route.rst : clock tree and routing of the tile
   ============================================================================

===================================
Run T4: tile clock tree and routing
===================================

The tile was carried from its placed database (run T3) through the clock tree
and global routing with ``make tile-cts`` and ``make tile-route``, on the stages of commit ``87b266d``, with the
new stages ``flow/tile/cts.tcl``, ``global_route.tcl`` and
``detail_route.tcl``, four threads. Every stage loads SS and FF in one session
(``flow/tile/corners.tcl``), with propagated clocks, 5% derate early and late,
40 ps setup and 10 ps hold uncertainty. Setup is judged at SS and hold at FF.
After the tree the constraints are read again with ``::clock_tree_built``
set, so that the port budgets count from the mean register arrival.

1 Clock tree
============

The tree is built from RVT buffers (``BUFx4`` to ``BUFx12``, ``BUFx12`` at
the root) with the clock wires estimated on M5, and the tree builder chose
``BUFx12`` for all but the leaf buffers. The 72 clock gates are kept
and each gets a tree of its own below it. To match the gated branches, the
tree builder put three ``BUFx12`` delay buffers ahead of the tree of the 349
free registers, which adds about 115 ps of insertion at SS. The tree holds
456 buffers (393 ``BUFx12``, 63 ``BUFx8``) in 74 trees, and 263 inverters
and buffers as dummy loads. Its delays after timing repair are given in the
following table.

==============================  ==================  ==================
Quantity                        SS                  FF
==============================  ==================  ==================
Insertion delay                 313 to 412 ps       158 to 209 ps
Register skew                   99 ps               51 ps
==============================  ==================  ==================

The latest registers are the parameter handshake and the free-running
registers behind the delay buffers, the earliest those behind the word
gates of the parameter store. ``report_clock_skew -setup`` gives 227 ps at
SS, which is the clock gate's own pin (224.8 ps) against a register
(411.8 ps). That enable check still meets setup.

.. image:: img/neuron_tile_cts.png
   :width: 320px

In the picture of the tile after the tree, the clock gates are black. They
sit with the parameter store's words on the west edge and in the lanes.

2 Timing
========

The slack after each stage is given in the following table. Hold is repaired
against both corners with a margin of 6 ps, and setup with the 40 ps margin
of placement.

================================  ==========  ===========  ==========  ==========  ======  =====
Stage                             SS setup    SS TNS       SS hold     FF hold     Cells   SLVT
================================  ==========  ===========  ==========  ==========  ======  =====
Placement (T3, ideal clocks)      +42.8 ps    0            -           -           54,740  25.7%
Tree built, before repair         -27.9 ps    -1,278 ps    -61.2 ps    -35.6 ps
Setup and hold repair             +38.4 ps    0            +5.3 ps     +5.8 ps     55,701  25.3%
Global route                      -18.6 ps    -184.5 ps    +2.9 ps     +1.6 ps     55,701  25.3%
================================  ==========  ===========  ==========  ==========  ======  =====

Setup repair resized 46 cells and added 10 buffers; hold repair added 231
``BUFx2`` at 0.3% of area. The Vt mix after the tree is 72.5% RVT (40,358),
2.2% LVT (1,225) and 25.3% SLVT (14,118). Utilization is 63.0%.

At global route 32 endpoints miss setup, the worst in lane 0's exp/log unit.
That path launches from a free register at 412.8 ps and is captured behind
the recurrence gate at 351 ps, so the coarse balance of gated against free
branches costs it 62 ps::

    stage 5_2_grt, corner SS
    wns               -18.6 ps
    tns              -184.5 ps
    violations           32

The global-route stage does not repair timing. A scratch run of the same
stage with ``repair_timing`` inside ``global_route -start_incremental`` and
``-end_incremental`` (setup margin 20 ps, then hold with 6 ps) reached
+19.8 ps at SS with TNS 0, and hold of +7.1 ps at SS and +7.6 ps at FF. It
resized 117 cells (87 of them to a faster Vt) and added 10 buffers and 7
hold buffers, with no change in wire length. The routed database below does
not include that repair.

3 Routing
=========

Signals are routed on M2 to M6 and clocks on M4 to M6. A global route of the
placed tile at the platform's flat adjustment of 0.25 gave the use in the
following table, with extra passes needed to clear local overflow. The lower
two layers carry three quarters of the demand, so more of them is kept back
for pin access and less of the upper layers.

=========  ===============  ================  ================
Layer      Adjustment       Use at 0.25       Use after tree
=========  ===============  ================  ================
M2         0.35             48.3%             51.3%
M3         0.30             55.4%             57.7%
M4         0.15             18.5%             22.2%
M5         0.15             22.6%             25.2%
M6         0.15             0.5%              0.6%
=========  ===============  ================  ================

Global routing of the tile after the tree ends with no overflow on any layer
and 360,832 um of wire on 55,546 nets.

Detailed routing (``detailed_route`` on four threads, guides from the global
route) took 6.4 minutes for pin access and 17.6 minutes for its first pass,
at a peak of 13.6 GB. The first pass left 13,751 violations, most of them on
M2, as the following lines from the log show::

    [INFO DRT-0199]   Number of violations = 13751.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0     95      0     80      0
    EOL                  0    655      0    200      0     75      0      7
    Metal Spacing      126    344      0   1003      0    104      0     58
    Recheck              3   2500      0   1704      0    287      0     30
    Short                0    890     31    343     15     94     10     50
    eolKeepOut           0   4038      0    658      0    324      0     27
    Total wire length = 278562 um.

The second pass took 24.6 minutes and brought the count to 4,026::

    [INFO DRT-0199]   Number of violations = 4026.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
    CutSpcTbl            0      0      0      0     48      0     21      0      1
    EOL                  0    103      0     33      0     13      0      3      0
    Metal Spacing       71     45      0    441      0     22      0      9      0
    Recheck              1   1246      0    967      0    107      0      0      0
    Short                0     65      3     99      0     20      0      1      0
    eolKeepOut           0    504      0    117      0     74      0     12      0

4 Run times
===========

The wall-clock time of each stage on four threads is given in the following
table.

================================  ==============
Stage                             Time
================================  ==============
Clock tree and repair             4.7 min
Global route and timing           1.3 min
Detailed route, pin access        6.4 min
Detailed route, first pass        17.6 min
Detailed route, second pass       24.6 min
================================  ==============

5 State
=======

Detailed routing did not converge in the time given to the run. It was
stopped 50 minutes in, at the start of its third pass, after the second had
ended with 4,026 violations. No routed database came out of it, so there is
no ``5_3_route.odb``, final DRC count, extracted timing, ``6_final.odb`` or
GDS from this run. The first two passes alone took 42 minutes, so the stage
is best run unattended.

The fill and stream steps (``flow/tile/final.tcl``, ``flow/tile/stream.py``)
were tried only in scratch, on the tree's database. Fill of RVT cells alone
stopped with DPL-0050 (no filler for the SLVT implant), so fill is offered in
all three flavours, which placed 51,993 cells. The stream of that database
gave a GDS in which every cell has a layout. Of the steps after detailed
routing, extraction was tried on the global-route database (which has no
wires to extract), and ``read_spef -corner`` for both corners on a SPEF of
estimated parasitics.

Before the next route, the setup repair of the scratch run in section 2
should go into the global-route stage, and a higher M2 adjustment is worth
a trial, since M2 held most of the first pass's violations.

6 Not checked
=============

The FF Liberty of the RVT ``XOR2``, ``XNOR2`` and ``HAxp5`` cells has timing
arcs that the SS Liberty lacks (STA-1111), and the tile holds 2,556 RVT
``XOR2`` and 380 ``XNOR2``. In the two-corner session SS timing equals that of
a session with SS alone, but FF timing through these cells does not (one path
through an ``XOR2x2`` arrives at 700.7 ps there and at 703.9 ps with FF
alone). FF hold was therefore checked alone on the tree's database, where it
reads +10.7 ps with no violation, against +5.8 ps in the shared session. It
was not checked so after global route.

The spread of the clock at the port registers, which sign-off bounds, was
not measured. The 15 slew failures of placement (up to 30 ps over the 320 ps
limit) are still there. Scan shift paths were not repaired for hold, since
the functional constraints hold ``scan_en`` at 0. Antennas, IR drop and the
tile's timing views after the tree were not run.

========================================
Run T5: tile with scan, routed, with ECO
========================================

Run T5 carries the tile from synthesis to GDS on commit ``1413682`` and
its ECO stage on commit ``ed92c62``, with ``make tile-views``. The stages
are those of T4 with three changes, each from a finding of T4: the scan
chains are stitched after global placement (``flow/scan_stitch.py``), the
global-route stage repairs slew, setup and hold on the router's estimates
inside an incremental route, and hold is repaired in the shift mode as well
(``scan_en`` and ``test_mode`` held at 1, ``repair_hold_modes`` in
``flow/common.tcl``). Detailed routing runs on eight threads and the other
stages on four. The hold margin is 10 ps.

1 Scan
======

The 3,024 scan flops form two chains of 1,512 flops each, from
``scan_in[k]`` to ``scan_out[k]``, in a serpentine of 8 um columns. There is
one clock, so no lockup latch is needed. Both chains have an even number of
flops, so a bit leaves a chain as it entered. The scan shift simulation
(``tests/scan``) shifts a random stream through both chains of the stitched
placement and of the tree's database and sees it return after exactly 1,512
cycles; a copy with two SI pins crossed between the chains, and one with an
SI pin left open, both fail.

2 Timing and area
=================

Setup is at SS and hold at SS and FF, in a session that loads both corners.
The following table gives the figures after each stage.

================================  ==========  ==========  ==========  ======  ======  =====
Stage                             SS setup    SS hold     FF hold     Cells   Util.   SLVT
================================  ==========  ==========  ==========  ======  ======  =====
Placement (ideal clocks)          +44.1 ps    -           -           54,767  61.5%   25.7%
Tree built, before repair         -21.1 ps    -58.3 ps    -           -       -       -
Tree, after repair                +41.1 ps    +12.4 ps    +8.0 ps     56,259  63.4%   25.1%
Global route, before repair       -17.1 ps    +1.4 ps     -1.5 ps     -       -       -
Global route, after repair        +7.4 ps     +17.3 ps    +8.9 ps     56,366  63.5%   25.2%
Detailed route, extracted         +12.2 ps    +12.0 ps    +7.8 ps     56,366  63.5%   25.2%
================================  ==========  ==========  ==========  ======  ======  =====

The clock tree reaches the registers between 284.7 and 381.9 ps at SS
(97.2 ps of skew). Repair at global route removed the 15 slew failures of
placement and the setup misses that T4 left behind the clock gates.

3 Routing
=========

Detailed routing ended with no violation after seven iterations in 39
minutes (43.6 minutes for the stage, 16.6 GB peak), as the log shows::

    [INFO DRT-0199]   Number of violations = 13014.
    [INFO DRT-0199]   Number of violations = 2148.
    [INFO DRT-0199]   Number of violations = 1564.
    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

T4's second pass had left 4,026 violations. The kit's LEFs carry no antenna
rules, so ``check_antennas`` finds nothing, as ``signoff`` also says.

4 Sign-off of the routed tile
=============================

A full ``signoff run`` on the routed tile before the ECO (build folder
``build/signoff/neuron_tile``) passed 23 checks, among them timing in both
modes at SS, TT and FF, DRC, LVS, IR, power, equivalence, the RTL check,
coverage and mutants. Its timing figures are given in the following table.

=========  ==========  ==========  ==========  ==========  ==========  ==========
Mode       SS setup    TT setup    FF setup    SS hold     TT hold     FF hold
=========  ==========  ==========  ==========  ==========  ==========  ==========
func       +12.2 ps    +366.7 ps   +434.9 ps   +10.4 ps    +15.1 ps    +7.0 ps
shift      +7,175.8    +7,269.1    +7,309.9    +10.4 ps    +15.1 ps    +7.0 ps
=========  ==========  ==========  ==========  ==========  ==========  ==========

It failed four checks:

- ``structure``: ``test_mode`` is unread in the tile, which has no reset
  synchroniser to bypass. It is now listed under ``[[allow]]`` with that
  reason.
- ``electrical``: one slew of 353 ps against 320 ps at
  ``param_data_q[24]``, and 21 input ports that reach a register with no
  buffer between. Setup repair had removed the floorplan's port buffers
  (its ``UnbufferMove``), which left a long port wire on a register's D pin.
- ``gatesim``: every run of the top's bench with the tile's netlist stopped
  at 1 ns on the SRAM wrapper's ``single_port`` assertion. The gate
  simulation starts from a random state, and the enables hold their random
  values until the reset reaches their registers. The assertion is now
  held off while the reset port is asserted (commit ``ed92c62``).
- ``record``: no row in ``runs/signoff.csv`` yet.

The ECO stage (``flow/tile/eco.tcl``, ``make tile-eco``) puts a ``BUFx4``
back beside each of the 22 inputs that reach logic other than a buffer,
repairs slew, setup and hold on the extracted wires, legalizes only the new
and resized cells and routes again the nets whose pins changed.

5 ECO
=====

The ECO added the 22 port buffers, 16 buffers from slew repair and 52
hold buffers (33 endpoints were below the 10 ps margin at FF, none below
0), and routed the 44 nets on new or moved cells again. Without guides from
a global route, the router's first pass over the whole tile took 8.7
minutes and left 1,044 violations, which fell to 0 in four more iterations
(25 minutes for the route, 32 for the stage)::

    [INFO DRT-0199]   Number of violations = 1044.
    [INFO DRT-0199]   Number of violations = 422.
    [INFO DRT-0199]   Number of violations = 422.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

On the extracted wires the ECO'd tile has +14.8 ps of setup at SS and
+25.5 ps and +9.1 ps of hold at SS and FF, with 56,456 cells (72.5% RVT,
25.2% SLVT). Its insertion delay at SS is 285.5 to 382.3 ps. The views for
the top are written from this database, one corner a session.

.. image:: img/neuron_tile_gds.png
   :width: 320px

The picture shows M2 to M6 of the tile's GDS. The M6 straps of the grid
run east to west; the pins are on the west and east edges and, for scan and
test, on the south edge, which faces the spine.

.. image:: img/neuron_tile_route.png
   :width: 320px

In the placement picture of the final database the parameter store
(orange) lies along the west edge beside its pins, the two lanes (green and
purple) share the middle, and the clock gates are black.

6 Sign-off after the ECO
========================

``signoff run signoff/neuron_tile.toml --record`` on the ECO'd tile, with
the bench change of commit ``d5fe76c`` (outputs judged only once the first
reset has acted), ended::

    SIGNOFF PASS neuron_tile: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

Its timing is given in the following table (slack in ps).

=========  ==========  ==========  ==========  ==========  ==========  ==========
Mode       SS setup    TT setup    FF setup    SS hold     TT hold     FF hold
=========  ==========  ==========  ==========  ==========  ==========  ==========
func       +14.8       +366.6      +429.3      +23.0       +12.4       +7.0
shift      +7,161.5    +7,252.6    +7,304.3    +23.0       +12.4       +7.0
=========  ==========  ==========  ==========  ==========  ==========  ==========

FF hold reads +7.0 ps in the tool's session with FF alone, against +9.1 ps in
the flow's session with SS and FF, which is the difference of the FF
Liberty's extra XOR arcs noted under run T4. The tile's power on the top's
workload is 2.10 mW and its wire 287,750 um. The gate simulation passed all
18 runs (nine tests, synthesis and final netlists, three random starts and
all ones). Mutants: 26 of 30 and 18 of 20 caught. The survivors are listed
in ``signoff/pending``. The main figures are in ``runs/signoff.csv``.

The project's own checks on the final database passed: Vt mix 25.2% SLVT and
72.6% RVT (fill, decap and taps left out), utilization 63.1% against the
allowed 56 to 68%, pin sides, signal and supply layers, all 3,024 scan flops
on a chain, and the scan shift of both chains (``make scan-shift``,
1,640 cycles, 118 s).

7 Run T6: port drivers and hold margin
======================================

Run T6 repeats the tile's ECO stage on T5's routed database (commit
``5152e5f``, views of ``22df507``) with two changes that the top's closure
asked for. The first is a ``BUFx6f`` beside every output pin. The tile's
scan flops have only QN, so 65 outputs were driven by the INVx1 or INVx2
that restores the polarity, wherever it sat, and at the top ``u_tile1``'s
``rec_out_valid`` so drove 12.4 fF of wire at a slew of 145 ps. The second
is a hold target of 15 ps instead of 10 ps, since flat timing reads hold
inside a tile 4 to 6 ps worse than the tile alone. Setup repair in the stage
now keeps port buffers. The stage's log reads::

    port buffers added: 22
    output port buffers added: 67
    [INFO RSZ-0038] Inserted 16 buffers in 8 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 458 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 485 hold buffers.
    nets rerouted: 537
    drc violations after the ECO: 0

The detailed router took 47 minutes, from 2,095 violations in its first pass
to none. The views are written again from the result, each corner in a
session of its own, now without a driving cell on any input (section 4 of
the top's record) and with the registers' mean insertion delay beside each
view (288.8 ps at SS, 207.6 ps at TT, 160.2 ps at FF).

``signoff run signoff/neuron_tile.toml --record`` on T6 ended::

    SIGNOFF PASS neuron_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

The following table compares the two runs (slack in ps, both modes alike in
hold).

================================  ==========  ==========
Quantity                          T5          T6
================================  ==========  ==========
Setup, func, SS                   +14.8       +12.5
Hold, SS                          +23.0       +33.8
Hold, TT                          +12.4       +20.4
Hold, FF                          +7.0        +10.8
Cells after routing               56,456      56,957
Utilization of the core           63.1%       64.0%
Power on the top's workload       2.10 mW     2.20 mW
Mutants caught                    26/30,      26/30,
                                  18/20       19/20
================================  ==========  ==========

FF hold reads 10.8 ps in sign-off's session with FF alone, against 13.3 ps
in the stage's session with both corners, which is the difference of the FF
Liberty's extra XOR arcs noted under run T4. It keeps 4.8 ps above the flat
gap of 6 ps. The extra control mutant caught comes from the bench's new
w-saturation case (``runs/mutants.rst``).
