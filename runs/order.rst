..
   ============================================================================
   order.rst : the second top RTL, built from an empty folder
   ============================================================================

====================================================================
The second top RTL from an empty build folder (runs T10 to V11, H3)
====================================================================

The top's RTL was changed for the order of concurrent requests (design
review, section 3: D1 to D3), and this machine's build folder started
empty, so both levels were built again with ``make tile-views`` and
``make signoff``: the tile as run T10 with its Vt ECO V10, the top as run
P16 with its Vt ECO V11, and the hand-off views as run H3. The tile's RTL
and scripts are those of release 1.0, and the top's flow differs from it
only in its ECO (section 3.1).

1 How the build ran
===================

``make tile-views`` started at 17:26 on ``af7ff79``'s tile sources (the
tile reads only its own files, which no later commit changed), and
``make signoff`` followed at 19:07 on ``86f7217``. Detailed routing ran on
eight threads and every other stage on four, as in every earlier run.

==========================  ==========  ===========================================
Stage                       Time        Result
==========================  ==========  ===========================================
Tile synthesis              121 s       54,425 cells (T9: 54,425)
Tile placement and tree     466 s       -
Tile global route           217 s       -
Tile detailed route         2,679 s     13,014 to 0 violations in 7 passes;
                                        +12.2 ps setup at SS, +7.8 ps hold at FF
Tile ECO                    2,499 s     22 input and 67 output port buffers,
                                        16 slew buffers on 8 nets, 485 hold
                                        buffers; routed whole, 13,211 to 0
                                        violations in 5 passes
Tile fill, GDS, views       118 s       -
==========================  ==========  ===========================================

The tile's first routing pass read 13,014 violations, against 12,924 for
T9 and 13,083 for T7, so T10 is a database of its own, as the build of
release 1.0 on another machine of this kind was.

2 Runs T10 and V10: the tile
============================

On its own extraction the ECO read +16.9 ps of setup and +36.7 ps of hold
at SS, and +13.1 ps of hold at FF, with 64.0% of the core used.
``signoff run signoff/neuron_tile.toml --record -j 6``, the first step of
``make signoff``'s tile branch, ended in **SIGNOFF PASS** with 27 checks
passed, and the Vt ECO (``make tile-vt``, 12,472 cells swapped, none
stepped back at the check sessions) with 29:

=====================================  ===================  ===================
Figure                                 T10 (T9)             V10 (V8)
=====================================  ===================  ===================
Setup at SS, func                      +16.9 ps (+13.9)     +18.3 ps (+15.2)
Hold at SS / TT / FF                   +36.0 / +22.0 /      unchanged
                                       +12.1 ps (+34.8 /
                                       +21.3 / +9.6)
IR drop, VDD / VSS                     0.147% / 0.135%      0.146% / 0.134%
Power at TT on the workload            2.197 mW (2.198)     2.033 mW (2.033)
Leakage at TT                          -                    0.0426 mW (goal at
                                                            most 0.1562 mW)
SLVT / RVT share                       25.0% / 72.8%        4.5% / 86.7%
Gate simulation                        18 of 18 runs        18 of 18 runs
Coverage, lines / branches             98.5% / 97.1%        98.5% / 97.1%
Mutants, all / control                 26 of 30 / 19 of 20  26 of 30 / 19 of 20
=====================================  ===================  ===================

The worst hold at FF, +12.1 ps at ``rec_data_q[0]``, keeps more than the 4
to 6 ps by which flat timing read hold inside a tile worse than the tile
alone.

T10's GDS, routing layers only (``flow/render.py``):

.. image:: img/neuron_tile_t10_gds.png
   :width: 45%

3 Run P16: the top
==================

The top's stages ran in the top branch of ``make signoff`` on T10's views:

=====================================  =========  ====================================
Stage                                  Time       Result
=====================================  =========  ====================================
Synthesis                              25 s       -
Floorplan and grid                     305 s      -
Global placement and scan stitch       243 s      -
Detailed placement, timing repair      115 s      -
Clock tree, hold at FF                 165 s      -
Global route and repair                155 s      +21.1 ps at SS, no overflow
Detailed route                         2,095 s    8,034 to 0 violations in 7 passes
=====================================  =========  ====================================

The route stage read +37.9 ps of setup at SS on its extraction (P15
+18.3 ps), with 53.2% of the core used, and -95.2 ps of hold at SS and
-208.3 ps at FF before the ECO's hold repair (P15 -128.5 ps at FF).

3.1 The clock plan's steps added before the build
-------------------------------------------------

A clean build of release 1.0 on another machine of this kind reached
sign-off with two port registers of ``clk``, the row FIFO's
``read_pointer``, 82.5 ps after the mean at SS against 62.5 ps
(section 3.4 gives the cause). Before this build, commit ``86f7217``
gave the ECO three steps:

- A leaf that its fastest driver leaves late, or that a clock gate
  drives (a gate has no faster flavour), takes its clock from higher up the
  tree: the clock pin of its driver or gate moves to the net above the
  buffer that feeds it, up to three buffers and never past a clock gate or
  the root, with the saving read on the routed wires. Before, such a leaf
  stayed late with no more than a comment in the plan.
- After the last session, ``clock_plan.tcl`` reads the port registers at
  SS once more on the final extraction, and the ECO stage fails if one lies
  more than 55 ps from its clock's mean (``TOP_PORT_SKEW_CHECK``).
- A clean-up round of the FF or SS session that leaves as many violations
  as it found hands them to the next session, which clears both sides of
  each before it routes, and the last session fails on any violation left
  (P15's SS session spent about 100 minutes on three rounds that left 38
  M2 shorts).

Two probes on P16's route, each in a session of its own, show the first
two at work:

- The check with a limit of 20 ps in place of 55 fails, as it must, and
  lists 13 registers: ``clk``'s 146 port registers as the plan counts them
  have a mean of 769.4 ps and lie within -26.9 ps
  (``u_clock_divider.divider``) and +21.1 ps (``u_row_port.beat_data[63]``)
  of it, and 11 of ``axi_clk``'s 98 (mean 819.3 ps) up to +32.8 ps after it
  (``u_axi_regs.write_address[10]``).
- The plan with a 15 ps limit in place of 45 moves 35 row-port registers
  and ``u_axi_regs.s_axi_wready`` to other leaves of their gates, swaps two
  leaf drivers to SLVT, and takes the two AXI leaves whose fastest drivers
  still leave them +19.9 and +21.4 ps late one buffer higher
  (``clkbuf_4_0__f_axi_clk_regs`` and ``clkbuf_4_1__f_axi_clk_regs`` fed
  from ``delaynet_1_clk``, below the AXI clock gate), for about 34.7 ps
  each.

3.2 The ECO
-----------

=============  ==========  =========================================================  ==============================
Session        Time        Edits                                                      Result on its extraction
=============  ==========  =========================================================  ==============================
FF             2,246 s     1,520 cells (1,493 hold buffers, 14 clock leaf copies,     setup +295.5 ps at FF,
                           13 port buffers); 34,624 nets routed whole: 8,111 to 0     0 violations
                           violations in 7 passes
shift plan     79 s        44, 54 and 147 port endpoints under 15 ps at SS, TT and    a plan, no edit
                           FF, the worst -83.8 ps at SS into
                           ``u_axi_regs.write_data[13]``
SS             1,717 s     318 cells: 310 BUFx2 before 147 shift-mode pins, 6 slew    setup +33.3 ps at SS,
                           buffers part-way to tile inputs, 2 tile-input buffers      0 violations
                           (``u_tile7/rec_in_data[50]`` and ``[62]``, 189.3 and
                           238.1 ps of slew); 471 nets: 1,093 to 0 violations in 4
                           passes, no clean-up round
check          932 s       shift plan at 8 ps: no endpoint; 5 hold buffers            hold +14.8 ps at FF,
                                                                                      0 violations
port skew      26 s        every port register within 55 ps of its clock's mean       pass
=============  ==========  =========================================================  ==============================

The move plan read no setup endpoint under its 25 ps margin on the route,
so no cell was moved.

3.3 P16's first sign-off: clock slew at one register
----------------------------------------------------

Fill, GDS and ``signoff run signoff/neuron_engine.toml --record`` followed
on ``86f7217``'s ECO database. The run ended in **SIGNOFF FAIL** with 28
checks passed (DRC, LVS, IR drop, gate simulation, slack in both modes at
every corner among them) and one failed::

    FAIL  clocks       11 of 13 items passed, 348 s
            fail slew/func/TT: 83.696 ps (at most 60), u_dispatch_spine.flag_out[13]$_SDFF_PN0_/CLK; 1 of 4759 pins over
            fail slew/shift/TT: 83.696 ps (at most 60), u_dispatch_spine.flag_out[13]$_SDFF_PN0_/CLK; 1 of 4759 pins over

The register hangs on ``net11802``, a trunk net driven by a wire buffer of
the tree's repair (``wire11801``, a BUFx16f at (285.9, 186.8) um), 41 um
from the register at (242.0, 156.3) um. The first clock plan had found the
net at 111.6 ps at TT and split off one of its five sinks; the copies of
the two leaf drivers that it placed for ``clknet_leaf_34`` and
``clknet_leaf_35`` are fed from the same net, and the register kept its
place on it. The flow's session at TT on the same extraction reads the same
83.7 ps. Its paths have slack to spare: +402.8 ps of setup from it, +357.1
ps into it and +199.3 ps of hold at SS.

The same run read port skew at SS at 58.9 ps against 62.5 ps, at
``u_row_port.beat_data[10]`` (clock at 748.5 ps, mean 689.6 ps, 0 of 157
port registers over), which the ECO's own check had passed at 55 ps.

3.4 Sign-off's port-skew measure
--------------------------------

The clock plan and the check counted 146 port registers of ``clk`` with a
mean of 770.4 ps; sign-off counted 157 with a mean of 689.6 ps. Three
probes on the ECO's database, each in a session of its own, found where
they part:

=============================================  ===========  ===========  =====================
Measure                                        clk port     Mean         ``beat_data[10]``
                                               registers
=============================================  ===========  ===========  =====================
plan: late arrival, port registers' mean       146          770.4 ps     within 55 ps
midpoint of early and late, scan ports in      157          719.7 ps     748.5 ps
``mean_clock_arrival clk`` (all registers)     -            689.6 ps     -
sign-off                                       157          689.6 ps     748.5 ps (+58.9)
=============================================  ===========  ===========  =====================

Sign-off takes each register's clock time as the midpoint of its early and
late arrivals, counts the registers on the scan ports' paths as port
registers (the scan ports keep their budgets in the functional mode), and
measures against the mean of all of the clock's registers, the mean that
the port budgets count from. The plan took the late arrival against the
port registers' own mean, which sits 80 ps later, so a late port register
looked some 40 ps less late than sign-off reads it. The same gap explains
``read_pointer`` at 82.5 ps in the clean rebuild of release 1.0 (mean
611.2 ps there); that database is not on this machine, so this was not
read on it.

Commit ``6c04cc4`` adds a last session, ``5_4_eco_clock``, after the check
session. Two plans are read on the finished ECO first: ``clock_plan.tcl``
at SS with sign-off's measure (``MEASURE=signoff``), and
``flow/top/slew_plan.tcl`` at TT, which moves each register clock pin over
55 ps to a leaf of its gate within 40 um whose registers stay 10 ps under
the limit, nearest in arrival. The session makes those edits at FF, mends
hold to the check session's 8 ps, routes the touched nets and stops on a
violation left; the port-skew check after it uses sign-off's measure. The
first plan, on the route, keeps its own measure, so that P16's ECO
sessions stand as they ran.

3.5 P16's second sign-off: the late moves' slew
-----------------------------------------------

On ``c0a8c0c`` the late SS plan, with sign-off's measure, found the row
port's registers up to +58.9 ps late. It swapped the drivers of three
``beat_data`` leaves to LVT (+34.3 to +39.3 ps after) and moved seven
registers (``beat_last``, ``beat_valid`` and ``reserved[5..9]``) to
leaves near the mean, up to 57.0 um away; the slew plan moved
``flag_out[13]`` to ``clock_copy_net_1`` (35.0 ps later at TT, with
+402.8 ps of setup slack). The session (1,776 s) routed its 18 nets from
103 violations to 0, mended five hold endpoints and read +14.8 ps of hold
at FF, and the port-skew check passed. Sign-off then read::

    FAIL  clocks       11 of 13 items passed, 391 s
            fail slew/func/TT: 77.594 ps (at most 60), u_row_port.beat_last$_DFF_P_/CLK; 9 of 4759 pins over

``flag_out[13]`` had left the list, and every other check that had run
passed. The nine pins are the moved row-port registers and leaf 18's own
``u_collection.result_value`` registers, 54.9 to 77.6 ps at TT on the
session's extraction: a moved pin's wire is not timed at TT in the SS
plan. Commit ``9fca294`` lets the last session move no register
(``MOVE_RANGE=0``); a late leaf gets a faster driver or a feed from higher
up instead. Its plan on the same database swaps the drivers of four leaves
(``clknet_leaf_20``, ``21``, ``22`` and ``24``) to LVT, which puts their
port registers within +28.9 to +39.3 ps of the mean.

3.6 P16's sign-off
------------------

On ``9fca294`` the last session's plans swapped the drivers of leaves 20,
21, 22 and 24 to LVT and moved ``flag_out[13]`` to ``clock_copy_net_1``.
The session (1,601 s) added no hold buffer, routed its 7 nets from 53
violations to 0 and read +14.8 ps of hold at FF; the port-skew check with
sign-off's measure passed (157 and 102 port registers, means 688.6 and
765.5 ps). ``signoff run signoff/neuron_engine.toml --record`` ended in
**SIGNOFF PASS** with 29 checks passed:

=====================================  ===========================================
Figure                                 P16 (P15)
=====================================  ===========================================
Setup at SS / TT / FF, func            +33.3 / +221.0 / +294.4 ps (+53.4 / +198.2 / +270.8 ps)
Setup at SS, shift                     +137.6 ps (+50.1 ps)
Hold at SS / TT / FF, func             +34.9 / +26.1 / +14.0 ps (+16.3 / +25.2 / +12.5 ps)
Hold at SS / TT / FF, shift            +34.9 / +25.0 / +14.0 ps (+16.3 / +19.9 / +12.5 ps)
Worst slew, all corners                293.8 ps at ``u_tile5/rec_in_data[26]`` (limit 320 ps)
Clock slew at TT                       53.0 ps (limit 60 ps; 54.6 ps)
Port skew at SS, clk / axi_clk         40.7 / 44.0 ps (limits 62.5 / 125 ps; 47.0 / 34.4 ps)
IR drop, VDD / VSS                     1.02% (7.17 mV) / 0.88% (limit 2%)
Power at TT on the workload            62.30 mW, tiles' own runs included (62.04 mW)
Cells                                  27,181 after synthesis, 36,562 placed (fill,
                                       decap and taps left out), 53.3% of the core
Gate simulation, coverage, mutants     18 of 18; 99.2% lines, 97.6% branches; 28 of 30
                                       and 20 of 20
=====================================  ===========================================

The worst port register of ``clk`` is now ``u_current_memory.erase_address[4]``
(clock at 729.4 ps, mean 688.6 ps). Its figures are in ``runs/signoff.csv``.

P16's GDS, routing layers only (``flow/render.py``):

.. image:: img/neuron_engine_p16_gds.png
   :width: 90%


4 Vt ECO, own checks and hand-off
=================================

The top's Vt ECO on P16 (run V11, ``make top-vt``) swapped 5,635 cells
and kept the port paths: 2,815 SLVT (7.7%) and 29,450 RVT (80.5%) before,
626 SLVT (1.7%) and 34,905 RVT (95.5%) after, of 36,562 standard cells.
A first sign-off of V11 ran beside P16's and was stopped by the kernel's
out-of-memory killer (a 11.7 GB process of the run; the machine has
47 GB), so the two top sign-offs ran one after the other.
``signoff run signoff/neuron_engine.vt.toml --record`` ended in **SIGNOFF
PASS** with 31 checks passed: setup +20.2 ps at SS in the functional mode
and +137.6 ps in shift mode, hold +13.9 ps at FF, leakage at TT 1.0486 mW
against the goal of at most 1.073 mW, 60.94 mW on the workload.

``make own-checks`` on the sign-off runs of P16 and T10:

==================  ======  ==================================================
Check               Result  Figures
==================  ======  ==================================================
vtmix-tile          pass    25.0% SLVT, 72.8% RVT
vtmix-top           pass    7.7% SLVT, 80.5% RVT
floorplan-tile      pass    10 items
floorplan-top       FAIL,   4,586 of 4,742 scan flops traced on a chain; with
                    then    commit ``ca27338`` (a trace through up to 64
                    pass    buffers and inverters in place of 16, since hold
                            repair had put a longer run on one scan path)
                            4,742 of 4,742, channels 9.94 to 10.37 um, 232 of
                            232 spine registers
scan-shift          pass    16 of 16 chains, 18 of 18 paths, 1,937 cycles
                            (Verilator) with T10's gate netlist in every tile
scan-shift-test     pass    16 tests, broken-chain cases among them
flat-timing         pass    func +17.0 ps setup at SS, +13.7 ps hold at FF;
                            shift +137.6 ps and +14.0 ps
fourstate           pass    3 tests
==================  ======  ==================================================

The floorplan check of the top was run again alone after ``ca27338``
(``make own-floorplan-top``); the other checks were not run again.

``make handoff`` on V10 and V11 (run H3) wrote the views of both levels,
one corner a session, and ``make handoff-check`` passed at SS and FF on
both levels: for the top, 246 signal pins equal between Liberty, LEF and
netlist, 470 port checks within 35.4 ps of the level without derates
(tolerance 50 ps), and 180 derived output slacks within 0.005 ps of V11's
sign-off; its damaged-view cases failed as they must (5 tests passed).

H3's clock files (``neuron_engine_CORNER.clocks``, ``mean_clock_arrival``
over every register with an ideal edge at the ``clk`` pin, in the view's
session) read, in ps:

=======  ==========  =============
Corner   ``clk``     ``axi_clk``
=======  ==========  =============
SS       672.34      749.20
TT       502.29      566.75
FF       406.56      458.82
=======  ==========  =============

The tile's clock file reads 267.43 ps at SS. The power check of the sign-off
reports (``report.json``, a figure that is not recorded in
``runs/signoff.csv``) reads a leakage at TT of 1.0818 mW for P16 and
0.1563 mW for T10.
