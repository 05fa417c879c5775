..
   ============================================================================
   release.rst : the release build from an empty build folder (runs T9, P15)
   ============================================================================

==========================================================
Release build from an empty build folder (runs T9 and P15)
==========================================================

The machine of the earlier runs was replaced, and its build folder went
with it. Both levels are therefore built again, as the release build, in a
fresh clone of the repository whose build folder started empty, with
``make signoff``. The tile of this build is run T9 and the top run P15.

1 How the build ran
===================

The clone was made at commit ``764cdcb`` and built with ``make tile-views
synth-top``; ``make signoff`` then ran on the later commits below, each
pulled into the same clone. Every stage is stamped with the content of its
inputs, so a stage ran again only where a commit changed one of them.

===========  ===========================================================  =====================
Commit       Change                                                       Stages run again
===========  ===========================================================  =====================
``764cdcb``  the top's ECO moves cells back onto their setup paths        (first build)
``e78e17b``  ``make signoff`` runs the tile's steps beside the top's      none
``85f1a78``  the tile's ECO falls back to a whole route on DRT-1231       the tile's ECO onward
``c2dca42``  the tile's ECO routes every net from its guides, and stops   the tile's ECO onward
             on a violation left
===========  ===========================================================  =====================

The machine has 15 cores and 47 GB. Detailed routing runs on eight threads
and every other stage on four, as in every earlier run.

2 Run T9: the tile
==================

T9 is T8's scripts but for its ECO stage. Synthesis gave the same 54,425
cells as T8, and the global route stage read the same +10.1 ps of setup at
SS. The detailed route went from 12,924 violations to 0 in seven passes
(T8: 12,988 to 0 in eight), and read +7.2 ps of setup at SS and +8.2 ps of
hold at FF on its extraction (T8 +5.1 and +6.8 ps), so from the detailed
route on T9 is a database of its own.

2.1 The ECO's route
-------------------

The ECO stage of ``764cdcb`` added 22 input port buffers, 67 output port
buffers, 15 slew buffers on 8 nets and 508 hold buffers, and routed its 561
touched nets against the wires that it kept. Its router stopped in the
second pass::

    [ERROR DRT-1231] Pin g_lane\[0\].u_lane.g_slot\[0\].acc_v\[1\]$_DFF_P_/SE does not have access point

though its pin access had found an access point on every pin
(``#stdCellPinNoAp = 0``), and the flop was one that the ECO had neither
moved nor resized, and no cell within 0.6 um beside it or 0.3 um above or
below it was added or moved. The top's ECO
had met the same stop in runs P8, P9 and P14, always on a net that the ECO
had not touched, and its later sessions fall back to a whole route in the
same session. Commit ``85f1a78`` gave the tile's ECO that fallback. Its
whole route then stopped moving::

    13,496, 2,850, 2,234, 539, 503 (passes 5 to 15), 502, 501 (passes 18 to 26)

and 411 of the 501 violations left were M1 and M2 spacing between clock
nets (most with the tree's non-default rules) and the rails. The stage did
not count its violations as a failure, so it passed them on to the tile's
views and the top's floorplan had begun on them; the release build was
stopped there.

Two probes on the ECO's database as it stood before its route (written by
the ECO's own script cut before ``detailed_route``), each in a session of
its own on seven threads, separated the causes:

=========================================  =====================================
Probe                                      Violations after each pass
=========================================  =====================================
every signal and clock wire taken off      12,995, 2,349, 1,733, 38, 5, 5, 0
signal wires taken off, clock wires kept   13,942, 1,674, 1,284, 47, 24, 12, 10, 10
=========================================  =====================================

A whole route from the guides ends clean when it is the session's first
route; after a stopped route in the same session it did not. Commit
``c2dca42`` therefore routes every net of the tile's ECO from its guides
from the start (``eco_route.tcl`` with ``route_all`` at 1, as the top's first
ECO session does), and the stage now stops on any violation left after
the top's clean-up rounds, with the database written for its diagnosis.

2.2 T9's ECO and sign-off
-------------------------

On ``c2dca42`` the ECO stage made the same edits (22 input and 67 output
port buffers, 15 slew buffers on 8 nets, 508 hold buffers), took the wires
off all 55,652 signal and clock nets and routed them from their guides in
35 minutes::

    12,995, 2,349, 1,733, 38, 5, 5, 0 violations

The stage took 2,346 s in all and read on its own extraction:

======================  ==========  ==========
Corner                  Setup WNS   Hold WNS
======================  ==========  ==========
SS                      +13.9 ps    +37.3 ps
FF                      +431.4 ps   +11.5 ps
======================  ==========  ==========

with 56,978 cells at 64.0% of the core, 25.0% SLVT and 72.8% RVT (T8's ECO
session: +12.4 ps of setup at SS, +33.4 and +12.5 ps of hold at SS and FF).
Fill, GDS and the three views, one corner a session, took about a minute.

``signoff run signoff/neuron_tile.toml --record -j 6``, the first step of
``make signoff``'s tile branch, ran beside the top's placement and route and
ended in **SIGNOFF PASS** with 27 checks passed:

=====================================  ===================================
Figure                                 T9 (T8)
=====================================  ===================================
Setup at SS, func                      +13.9 ps (+12.4 ps)
Setup at SS, shift                     +7,146 ps
Hold at SS / TT / FF                   +34.8 / +21.3 / +9.6 ps (+29.5 / +18.4 / +9.5 ps)
IR drop, VDD / VSS                     0.147% / 0.135% (0.145% / 0.133%)
Power at TT                            2.1975 mW (2.196 mW)
Gate simulation                        18 of 18 runs
Coverage, lines / branches             98.5% / 97.1%
Mutants, all / control                 26 of 30 / 19 of 20
Cells after synthesis                  54,425
=====================================  ===================================

The worst hold at FF, +9.6 ps from ``param_addr[3]``, keeps more than the
4 to 6 ps by which flat timing read hold inside a tile worse than the tile
alone (``runs/closure.rst``, section 3). Its figures are in
``runs/signoff.csv``.

T9's GDS, routing layers only (``flow/render.py``):

.. image:: img/neuron_tile_t9_gds.png
   :width: 45%

2.3 Run V8: the tile's Vt ECO on T9
-----------------------------------

``make tile-vt``, the tile branch's second step, ran the Vt ECO of
``flow/vt.mk`` unchanged on T9's final database: 12,536 cells swapped
between flavours of their footprint, none stepped back at the check
sessions (SS, TT and FF, both modes), and the views written again from the
ECO database, one corner a session, matched the closed views on all 285
timing arcs of every corner and on the abstract (``views_compare.txt``:
``PASS every arc within 0.01 in SS TT FF, abstract equal``), so the top's
closure on T9's views stands.

=====================================  ==================  ==================
Standard cells (fill, decap, taps      T9 (closed)         V8 (ECO)
left out)
=====================================  ==================  ==================
RVT                                    41,456 (72.8%)      49,543 (86.9%)
LVT                                    1,275 (2.2%)        4,894 (8.6%)
SLVT                                   14,248 (25.0%)      2,542 (4.5%)
=====================================  ==================  ==================

``signoff run signoff/neuron_tile.vt.toml --record -j 6`` ended in
**SIGNOFF PASS** with 29 checks passed: setup +15.2 ps at SS (T9 +13.9),
hold +34.8 / +21.3 / +9.6 ps at SS / TT / FF (unchanged), leakage at TT
0.0425 mW against the goal of at most 0.1562 mW, 2.033 mW at TT on the
workload (T9 2.198 mW), and the ``frozen`` check found 12,536 cells resized
and no change of logic, placement, pins, outline, clock tree or wires. (V5,
the same ECO on T8, gave 4.4% SLVT and 86.8% RVT.)

3 Run P15: the top
==============================================

The top's stages up to its route ran in the top branch of ``make signoff``
on T9's views (the floorplan stages had run on the first, faulty T9 views,
whose abstract was byte for byte the one written again, so their stamps
stood):

=====================================  =========  ====================================
Stage                                  Time       Result
=====================================  =========  ====================================
Grid                                   167 s      -
Global placement and scan stitch       170 s      -
Detailed placement, timing repair      125 s      -
Clock tree, hold at FF                 113 s      -
Global route and repair                89 s       +26.4 ps at SS, no overflow
Detailed route                         1,638 s    8,583 to 0 violations in 7 passes
=====================================  =========  ====================================

The route stage read +18.3 ps of setup at SS on its extraction, with
53.4% of the core used,
and -128.5 ps of hold at FF before the ECO's hold repair.

The ECO's move plan (``flow/top/move_plan.tcl``) read the route at SS with
the SS session's 25 ps margin and found one endpoint under it,
``u_result_spine.data_out[51]`` at +18.3 ps, whose AO32x1 ``_31020_`` sat at
(508.1, 161.1) um between an input at (451.2, 164.6) and its load at
(460.4, 160.8), a detour of 95.3 um; its other inputs kept 225.7 to
547.3 ps of slack against at most 51.2 um more wire. The FF session moved
it to (455.8, 162.7) um, added 1,516 cells of hold repair and routed its
40,030 nets whole from their guides.

3.1 P15's first sign-off: shift hold on the port paths
------------------------------------------------------

The build ran on after that record, on ``c2dca42``. The FF session ended
with +244.8 ps of setup slack on its FF extraction and no routing
violation; the shift plan (``flow/top/shift_plan.tcl``, 15 ps margin) then
listed 1, 1 and 209 port endpoints at SS, TT and FF, the SS session put 272
BUFx2 before those 209 pins and 7 slew buffers, and read +25.3 ps of setup
at SS; the check session's shift plan at 8 ps found no endpoint at any
corner. Fill, GDS and the top's sign-off followed, which ended in
**SIGNOFF FAIL** on one check::

    FAIL  slack        39 of 42 items passed, 126 s
            fail hold/shift/SS: -0.023587 ns (at least 0), s_axi_wdata[14] to u_axi_regs.write_data[14]$_DFFE_PP_/D; 15 of 11448 endpoints miss, by 0.174 ns in all
            fail hold/shift/TT: -0.006734 ns (at least 0), s_axi_wdata[14] to u_axi_regs.write_data[14]$_DFFE_PP_/D; 3 of 11448 endpoints miss, by 0.01663 ns in all
            fail hold/shift/FF: -0.001768 ns (at least 0), row_data[37] to u_row_port.beat_data[37]$_DFF_P_/D; 24 of 11448 endpoints miss, by 0.02097 ns in all

Every other check passed, among them IR drop, gate simulation, clocks,
electrical and the functional mode's slack at every corner.

The shift SDC times every clocked port against the register nearest the
clock's mean arrival (``at_mean_arrival``), and that register is chosen
from the arrivals at the moment the SDC is read. Sign-off's session reads
the parasitics first and then the SDC; the ECO's sessions read the SDC
first and the extraction after it. On the ECO's final database:

==========================================  ==================================  ===========  ======================
Order in the session                        Reference register                  Its arrival  Slack, s_axi_wdata[14]
                                                                                at SS        at SS
==========================================  ==================================  ===========  ======================
SDC, parasitics, ICG SE at 0 (the plan)     ``u_dispatch_spine.data_out[15]``   641.9 ps     +43.2 ps
parasitics, SDC, ICG SE at 0                ``_48005_``                         592.0 ps     -6.7 ps
parasitics, ICG SE at 0, SDC                ``u_dispatch_spine.data_out[124]``  575.1 ps     -23.59 ps
sign-off                                    ``u_dispatch_spine.data_out[124]``  575.1 ps     -23.59 ps
==========================================  ==================================  ===========  ======================

The SE pins count too: sign-off times the registers behind the ICGs in
shift mode, where OpenSTA with SE held at 1 passes no clock edge through
the gate, so the plan holds SE at 0 (its comment gives the run that showed
it), and only with that set before the SDC do the gated registers count in
the mean as they do in sign-off. Commit ``07679f0`` reads the parasitics
before the SDC in every session of the top's ECO (``eco.tcl``,
``clock_plan.tcl``, ``move_plan.tcl``, ``shift_plan.tcl``,
``corner_check.tcl``) and of the Vt ECO of both levels (``vt_eco.tcl``), and
sets the ICGs' SE at 0 before the SDC in the shift plan and the Vt ECO. On
the same database the new plan lists the 15 SS endpoints of sign-off with
sign-off's slacks, from -23.6 ps at ``u_axi_regs.write_data[14]`` to
-1.4 ps at ``u_axi_regs.write_data[13]``.

The stages before the route (placement repair, clock tree, global route,
detailed route) and the tile's ECO and views still read the SDC before
their parasitics; they were not changed, since the tile signed off on them
and the top's ECO sessions time its ports again on the extraction. It is
listed among the open items of the README.

3.2 The tile inputs' slew
-------------------------

Flat timing (``make flat-timing``) on the first ECO database, with T9's
netlist and extraction in every tile, read setup at SS in the functional
mode at -1.2 ps on one endpoint, ``u_dispatch_spine.data_out[86]`` to
``u_tile5/rec_data_q[50]``, which the tile's view read at +66.8 ps; hold at
FF passed in both modes (+9.9 ps), and the shift mode's setup passed
(+42.1 ps). (The move plan had taken out P14's miss on the result spine.)
The view gives each tile input one scalar setup and hold value, written
with no slew at the pin, while a NOR2x1 drove ``u_tile5/rec_in_data[50]``
through 16.4 fF at 232.8 ps of slew, and the tile's first hold buffer
behind the pin then took 94.0 ps against 36.9 to 39.6 ps for the three
after it. Of the tiles' 864 timed data inputs this pin was the only one
under 150 ps of setup slack at SS; 295 had more than 100 ps of slew, all
with more than 150 ps of slack.

Commit ``bbaad05`` has the SS session buffer every tile input under
150 ps of setup slack with over 80 ps of slew, with a BUFx12f part-way
along its wire (``eco_buffer_tile_inputs`` in ``flow/top/eco_edits.tcl``).

3.3 The ECO again, on ``bbaad05``
---------------------------------

The ECO sessions, fill and GDS ran again from P15's route, which did not
change. Stage by stage:

=================  ==========  =========================================================  ==============================
Session            Time        Edits                                                      Result on its extraction
=================  ==========  =========================================================  ==============================
FF                 1,693 s     1,526 cells (hold, clock leaves, one move); 40,021 nets    setup +268.2 ps at FF,
                               routed whole: 1,621 to 0 violations                        0 violations
shift plan         46 s        23, 18 and 313 port endpoints under 15 ps at SS, TT, FF    a plan, no edit
                               (first database: 1, 1 and 209)
SS                 7,785 s     442 cells: 423 BUFx2 before 325 shift-mode pins,           setup +53.4 ps at SS
                               16 slew buffers, 2 tile-input buffers (u_tile5 and         (first database +25.3 ps),
                               u_tile7 ``rec_in_data[50]``, 237.2 and 89.5 ps of slew)    38 violations left
check              1,292 s     1 BUFx2 (shift plan at 8 ps); 72 nets of the 38            hold +13.6 ps at FF,
                               violations cleared: 140, 9, 2, 0 violations                0 violations
=================  ==========  =========================================================  ==============================

The SS session's route of its 776 touched nets stopped at 38 M2 shorts
after 48 passes (1,621, 51, 8,735, 961, 552, 44, then 38 in every pass),
and its three clean-up rounds (the violations' own 72 nets, then every net
of the cells within 2 um and 4 um of them, 4,011 and 9,612 nets) each ended
at the same 38. The shorts lay between pins of the shift-mode hold buffers
and their neighbours in the register block, where the legalizer had put
the 423 buffers side by side with the flops that they feed (up to 59.7 um
from their pins). The check session, a session of its own, cleared the
same 72 nets and its first route ended clean in four passes, as the tile's
whole route from the guides did (section 2.1): a route that is a session's
first converges where the same route after a stuck one does not. The
session took 130 minutes, of which about 100 went to the stuck rounds; a
fall-back to a new session after the first stuck round would save them,
and is not made yet.


3.4 P15's sign-off and flat timing
----------------------------------

``make signoff`` on ``bbaad05`` ran the top's sign-off beside the tile's,
as its ``signoff.mk`` then did. The tile's run had emptied its folder, and
the top's ended with 28 checks passed and ``levels`` failed alone::

    FAIL  levels       0 of 1 items passed, 0 s
            fail neuron_tile: no run of its own has judged this GDS; see 'signoff help levels'

and its power counted no tile (44.46 mW against 62.04 mW below, eight
times the tile's 2.198 mW less). ``make signoff-top`` on the same GDS after
the tile's run had ended in SIGNOFF PASS ended in **SIGNOFF PASS** with 29
checks passed:

=====================================  ===========================================
Figure                                 P15 (P14)
=====================================  ===========================================
Setup at SS / TT / FF, func            +53.4 / +198.2 / +270.8 ps (+7.7 / +199.5 / +281.4 ps)
Setup at SS, shift                     +50.1 ps
Hold at SS / TT / FF, func             +16.3 / +25.2 / +12.5 ps
Hold at SS / TT / FF, shift            +16.3 / +19.9 / +12.5 ps
Worst slew, all corners                309.9 ps at ``u_tile6/rec_in_data[39]`` (limit 320 ps)
Clock slew at TT                       54.6 ps (limit 60 ps)
Port skew at SS, clk / axi_clk         47.0 / 34.4 ps (limits 62.5 / 125 ps)
IR drop, VDD / VSS                     1.22% (8.56 mV) / 0.85% (limit 2%)
Power at TT on the workload            62.04 mW, tiles' own runs included (62.04 mW)
=====================================  ===========================================

Commit ``7234c21``'s ``signoff.mk`` runs the top's sign-off after the
tile's. Its figures are in ``runs/signoff.csv``.

``make flat-timing`` on the sign-off runs' netlists and extractions of P15
and T9 (OpenSTA, each tile through its own gates):

=========  =====================  ===================
Mode       Setup at SS            Hold at FF
=========  =====================  ===================
func       +14.0 ps, 0 misses     +12.5 ps, 0 misses
shift      +50.1 ps, 0 misses     +12.5 ps, 0 misses
=========  =====================  ===================

against -1.2 ps of setup at SS on the first ECO database (section 3.2) and
P14's -1.6 ps.

The top's Vt ECO on P15 (run V9, ``make top-vt``) swapped 4,981 cells and
kept the port paths: 2,132 SLVT (5.1%) and 35,565 RVT (84.9%) before,
513 SLVT (1.2%) and 40,307 RVT (96.2%) after, of 41,901 standard cells
(fill, decap and taps left out), with +20.2 ps of setup at SS in the ECO's
own timing. ``signoff run signoff/neuron_engine.vt.toml --record`` ended
in **SIGNOFF PASS** with 31 checks passed: setup +20.2 ps at SS in the
functional mode and +50.1 ps in shift mode, hold +12.5 ps at FF, leakage
at TT 1.0476 mW against the goal of at most 1.073 mW. Section 4 gives the
own checks, the hand-off and the release runs.


4 The whole ``make signoff`` and the release runs
=================================================

4.1 ``make signoff`` on ``f1fb1f0``
-----------------------------------

The first ``make signoff`` that carried this build to its end, on
``bbaad05`` and ``7234c21``'s ``signoff.mk``, passed every step but the
scan shift test of its own checks::

    FAILED tests/scan/test_scan_shift.py::test_top_netlist_broken_chains_fail
    E  AssertionError: assert ('output is scan_in[4] after' in 'chain  2  FAIL ... (output is scan_in[4] after 1808 cycles)'
         and 'output is scan_in[2] after' in 'chain  4  FAIL ... (output is scan_in[2] inverted after 1809 cycles)')

The test crosses the top's chains 2 and 4 halfway and expects each to
carry the other's stream. On P15 the crossed chain 4 has 1,809 inversions,
so it carries ``scan_in[2]`` inverted; the shift simulation found the
crossing, and the test had fixed the polarity that the layout's scan
buffers set. Commit ``a38230b`` accepts either polarity. The hand-off
check of that run compared nothing with the signed-off figures ("the
sign-off run in build/signoff/neuron_engine judged another database"),
since the views come from the Vt ECO databases, which the ``LEVEL.vt``
runs judge, and the manifest named the closed level's run; commits
``9f17c8f`` and ``f1fb1f0`` take the run that judged the views' database.

``make signoff`` then ran again in the same clone, from 18:17 to 19:50
(log of 2026-12-23). It started on ``a38230b``; the clone was moved to
``9f17c8f`` and then to ``f1fb1f0`` while the tile's sign-off runs went
on, and the two files that changed are read only by the hand-off steps,
which ran after the move. Every stage of both levels was found up to date
by its stamp (the inputs' content had not changed), and the steps gave:

==================  ======  ==================================================
Step                Result  Figures
==================  ======  ==================================================
signoff-tile        pass    SIGNOFF PASS, 27 checks (T9)
tile-vt             pass    up to date (V8)
signoff-tile-vt     pass    SIGNOFF PASS, 29 checks
top-final           pass    up to date (P15)
signoff-top         pass    SIGNOFF PASS, 29 checks
top-vt              pass    up to date (V9)
signoff-top-vt      pass    SIGNOFF PASS, 31 checks
own-checks          pass    Vt mix and floorplan of both levels, scan shift
                            of both levels, its broken-chain tests, flat
                            timing, four-state run
handoff             pass    manifests written again on ``f1fb1f0``
handoff-check       pass    both levels at SS and FF, damaged views failing
==================  ======  ==================================================

The own checks gave:

=====================  =========================================================
Check                  Result
=====================  =========================================================
Vt mix, closed         tile 25.0% SLVT, 72.8% RVT; top 5.1% SLVT, 84.9% RVT
Vt mix, ECO            tile 4.5% SLVT, 86.9% RVT; top 1.2% SLVT, 96.2% RVT
Floorplan, tile        10 items passed: 63.5% of the core, 1.299:1
Floorplan, top         11 items passed: 53.3% of the core, channels 9.94 to
                       10.37 um, 232 of 232 spine registers in the spine
Scan shift, tile       2 of 2 chains, 1,640 cycles (Icarus, 46 s)
Scan shift, top        16 of 16 chains with T9's gate netlist in every tile,
                       1,937 cycles (Verilator, 153 s)
Scan shift tests       16 passed, the broken-chain cases among them
Flat timing            func +14.0 ps at SS, +12.5 ps at FF; shift +50.1 and
                       +12.5 ps; 0 violations
Four-state run         3 passed
=====================  =========================================================

``runs/signoff.csv``, which the four sign-off runs wrote with
``--record``, came out the same as the committed file.

4.2 ``signoff run --release``
-----------------------------

On the same build, ``signoff run --release`` ran on each configuration
(``--out build/signoff-release/NAME``, the tile's runs with ``-j 6``, the
top's with ``-j 8``, a tile run beside a top run) and gave:

===================  ============  =====================================================
Configuration        Verdict       Checks
===================  ============  =====================================================
neuron_tile          SIGNOFF PASS  28 passed; N/A: frozen, macros, antenna, rebuilt,
                                   levels, faults
neuron_engine        SIGNOFF PASS  30 passed; N/A: frozen, antenna, rebuilt, faults
neuron_tile.vt       SIGNOFF PASS  30 passed; N/A: macros, antenna, rebuilt, levels
neuron_engine.vt     SIGNOFF PASS  32 passed; N/A: antenna, rebuilt
===================  ============  =====================================================

With ``--release`` the ``record`` check runs and compares the run's
figures with ``runs/signoff.csv``: 19 of 19 items passed for each tile
configuration and 20 of 20 for each top configuration. The runs took
from 19:52 to 21:07 in all. The pending list holds two rows of the project's own keys
(``bench_seconds``, ``mutant_survivors``), under which no check of
``signoff`` fails.

The tag ``v1.0`` names commit ``35871a1``, which added this section. Its
flow, RTL, constraints and sign-off configurations equal those of
``f1fb1f0``: ``git diff f1fb1f0 v1.0`` touches ``README.md``, ``doc/`` and
``runs/``, and besides them only the docs test of ``tests/doc``,
``.ci/run``'s install of docutils and a comment in ``ci.mk``, none of which
the build or ``make signoff`` reads.
