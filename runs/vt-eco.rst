..
   ============================================================================
   vt-eco.rst : Vt-swap ECO of the closed tile and top
   ============================================================================

===============================================
Runs V1 to V6: Vt-swap ECO of the tile and top
===============================================

Both levels met the product's Vt mix when closed, so the ECO moves cells to
a slower, lower-leakage flavour wherever their paths keep margin, and
proves that nothing else changed. Run V1 is the tile and run V2 the top.
Their figures come from copies of the closed databases of run T5
(``6_final.odb`` with ``5_4_eco.spef``) and run P7 (``6_final.odb`` with
``5_3_route.spef``), taken before the closure runs rebuilt them, so the
closure's own databases will give the final figures. Runs V3 and V4 are the
tile's ECO on its closed databases of runs T6, T7 and T8 (sections 4 to 6).

1 Method
========

The stage is ``flow/vt_eco.tcl``, run from ``flow/vt.mk`` (``make tile-vt``
and ``make top-vt``) on the closed, filled and routed database. The
``_SL``, ``_L`` and ``_R`` twins of every ASAP7 cell have the same LEF
macro apart from the implant layers (all 212 checked), so a swap keeps
the footprint, the pins and the wires, and no routing or extraction is
needed. The closed SPEF serves the ECO database unchanged.

Every session loads one corner and one mode, starts from the closed
database and takes its timing as the baseline. An endpoint may not fall
below its margin (setup 20 ps, hold 10 ps), nor below its closed slack
where that was under the margin already, and no slew or capacitance
violator may appear or get worse. The sessions run in the following
order.

========  ========  =====  ==============================================
Session   Corner    Mode   Work
========  ========  =====  ==============================================
search    SS        func   swaps in passes, each followed by step-backs
check     FF        func   hold, setup and slew; offenders stepped back
check     FF        shift  the same, with the shift constraints
check     TT        func
check     TT        shift
check     SS        shift
check     SS        func
write     -         -      swaps applied, fill re-flavoured, DEF written
========  ========  =====  ==============================================

The search takes each cell one step a pass (SLVT to LVT, LVT to RVT). A cell
steps when the worst setup slack through it, less the margin, covers its
arc delay times the step's share (0.35 from SLVT, 0.45 from LVT) times the
pass factor, which falls from 8 to 0.75. After each pass the offending
paths step back their swapped cells, those of the latest pass and the
slowest first, until the estimate covers the deficit, and the round is
timed again. The checks repeat in rounds until one steps nothing back. The
shift mode is timed with its own SDC in sessions of its own, and hold at
FF in a session with FF alone, so the generated ``axi_clk`` of the top
never mixes corners.

Clock tree cells, flops, latches and clock gates keep their flavour, since
the tree was balanced with their pins. In the tile, every cell from an
input to its first register or from its last register to an output, and
every cell that loads a net of such a path, keeps its flavour too, so that
the tile's views and the top's closure on them stand.

Fill takes the implant of the cell on its left, as ``filler_placement``
chose it in 96.5% of the tile's fill cells; where that cell changed
flavour, the fill beside it is swapped to the same flavour and stays in
place.

2 Tile, run V1
==============

The search of the tile took 433 s, each check 80 to 95 s, and
``make tile-vt`` 21 minutes with the views. Round 1 of the checks stepped
nothing back. A second run in a folder of its own with the final script (the later
changes touched only slew offenders, the macro leakage figure and a
report's name) gave the same swap list and byte-equal views in 24
minutes. The mix before and after is given in the following table,
counted over standard cells (fill, decaps and taps left out).

======  ================  ================  =================  =================
Vt      Cells, T5         Cells, V1         Area, T5           Area, V1
======  ================  ================  =================  =================
RVT     40,966 (72.6%)    48,790 (86.4%)    4,821.6 um2        5,561.7 um2
LVT     1,279 (2.3%)      4,994 (8.8%)      133.7 um2          520.5 um2
SLVT    14,212 (25.2%)    2,673 (4.7%)      1,412.8 um2        285.8 um2
total   56,457            56,457            6,368.1 um2        6,368.1 um2
======  ================  ================  =================  =================

``flow/check_vt_mix.py`` gives ``PASS SLVT share 4.73%, at most 35%`` and
``PASS RVT share 86.42%, at least 30%`` on the ECO database. Of 12,357
cells swapped, 7,006 went from SLVT to RVT, 4,533 from SLVT to LVT and 818
from LVT to RVT; 11,124 fill cells followed them.

Leakage as OpenSTA gives it, with the default activity, is given in the
following table.

======  ==========  ==========  ======
Corner  T5          V1          Change
======  ==========  ==========  ======
TT      0.1170 mW   0.0320 mW   -73%
SS      0.7576 mW   0.2470 mW   -67%
FF      0.0750 mW   0.0209 mW   -72%
======  ==========  ==========  ======

The worst slack of each session, before and after the swaps, is given in
the following table. Shift setup is against the 10 ns shift period.

======  =====  ======================  ======================
Corner  Mode   Setup, T5 -> V1 (ps)    Hold, T5 -> V1 (ps)
======  =====  ======================  ======================
SS      func   +14.8 -> +15.9          +30.8 -> +30.2
SS      shift  +7,159.7 (equal)        +30.9 -> +30.2
TT      func   +366.6 -> +359.8        +15.9 (equal)
TT      shift  +7,250.3 (equal)        +17.8 -> +17.3
FF      func   +425.4 (equal)          +9.6 (equal)
FF      shift  +7,301.2 (equal)        +10.4 (equal)
======  =====  ======================  ======================

No slew, capacitance or fanout violation exists before or after. The cells
that keep their closed flavour are given in the following table, with the
reason.

============================================  =======  =======
Reason                                         SLVT     LVT
============================================  =======  =======
clock tree (buffers and clock gates)           49       46
sequential (their clock pins set the tree)     17       0
on a port path or loading one                  0        49
slack below the cost of a step                 1,904    300
stepped back after a try                       703      66
============================================  =======  =======

A further 915 cells went from SLVT to LVT and were stepped back from RVT.

2.1 Views
---------

The views of the ECO database were written one corner a session by
``flow/tile/views.tcl`` and compared with views written by the same script
from the closed database. ``flow/compare_views.py`` found every arc of the
three corners, the register insertion and the abstract equal::

    SS     285 timing arcs,   44 pins and groups,    0 moved
    ...
    PASS  every arc within 0.01 in SS TT FF, abstract equal

On a copy of the ECO view with one value of the clock-to-output table of
``rec_out_valid`` raised by 1.5 ps at FF, the script failed as it should::

    MOVED FF cell(neuron_tile)/pin(rec_out_valid)/timing(clk rising_edge): cell_rise(template_1)/values by 1.5
    FAIL  1 arcs or abstracts moved beyond 0.01

The views kept with T5 (written before commit ``22df507`` dropped the input
driving cells from the view's SDC) differ from the rewritten closed views
on 216 input arcs a corner, by up to 60 ps at SS and 20 ps at FF. That
difference is the view flow's, not the ECO's, which is why the stage writes
the closed views again. No arc moved, so the top is timed on views equal to
the closed ones.

2.2 Sign-off
------------

``make signoff-tile-vt`` ran on the copies in ``build/h-vt/signoff/tile``
(``VT_SIGNOFF_ARGS="-j 4"``). It ended in ``SIGNOFF FAIL`` with 29 checks passed after 47 minutes. The
one failure is ``record``: ``runs/signoff.csv has no row for
neuron_tile.vt: run once with --record, and commit it``. ``macros``,
``antenna``, ``rebuilt`` and ``levels`` had nothing to judge. The checks
that the ECO bears on gave the following results.

- ``frozen``: 16 of 16 items with 0 changes (logic, placement, pins,
  outline, clock tree, M1 to M6 and V1 to V5), with 12,357 cells resized, 0
  added, removed or moved and 0 nets rerouted.
- ``equiv``: all 3,024 registers' next states, clocks and resets and all 65
  outputs proved equal to the synthesised netlist.
- ``goals``: leakage 0.0439 mW at TT on the sign-off workload, against
  0.1597 mW in T5 (-72.5%); total power 2.035 mW against 2.098 mW.
- ``faults``: ``slvt_heavy_tile`` passed, so the Vt-mix script passes on
  the ECO database and fails with ``FAIL  SLVT share`` once 40% of its
  cells are SLVT.
- ``drc``, ``lvs``, ``routing``, ``electrical``, ``gatesim`` (18 of 18) and
  ``mutants`` passed.

The sign-off slack of T5 and V1 is given in the following table.

======  ======================  ======================
Corner  Setup, T5 -> V1 (ps)    Hold, T5 -> V1 (ps)
======  ======================  ======================
SS      +14.8 -> +15.9          +23.0 (equal)
TT      +366.6 -> +359.8        +12.4 (equal)
FF      +429.3 (equal)          +7.0 (equal)
======  ======================  ======================

Shift setup stays at +7.16 ns at SS, and shift hold equals the functional
hold at every corner in both runs.

3 Top, run V2
=============

The top was timed on the tile's ECO views (equal to the closed ones). The
search took 122 s and ``make top-vt`` 18 minutes; a second run with the
final script gave the same swap list and mix. Round 1 took 30 steps back
(27 for hold at FF in the functional mode, 2 at TT, 1 in the shift mode at
SS), which returned 18 cells to their closed flavour; round 2 took none. The mix before and after is given in the following
table, counted over the top's own standard cells (fill, decaps, taps, tiles
and SRAMs left out).

======  ================  ================  =================  =================
Vt      Cells, P7         Cells, V2         Area, P7           Area, V2
======  ================  ================  =================  =================
RVT     28,355 (80.9%)    34,217 (97.7%)    4,217.4 um2        4,815.1 um2
LVT     3,979 (11.4%)     500 (1.4%)        388.5 um2          51.8 um2
SLVT    2,697 (7.7%)      314 (0.9%)        305.4 um2          44.4 um2
total   35,031            35,031            4,911.3 um2        4,911.3 um2
======  ================  ================  =================  =================

``flow/check_vt_mix.py`` gives ``PASS SLVT share 0.90%`` and ``PASS RVT
share 97.68%``. Of 6,173 cells swapped, 2,072 went from SLVT to RVT, 311
from SLVT to LVT and 3,790 from LVT to RVT; 38,488 fill cells followed
them. The SRAMs' typical view carries 1.031 mW of leakage at every corner,
which the ECO cannot touch, so leakage is given for the standard cells
alone in the following table (the tiles' views carry none).

======  ==========  ==========  ======
Corner  P7          V2          Change
======  ==========  ==========  ======
TT      0.0411 mW   0.0109 mW   -73%
SS      0.3161 mW   0.1103 mW   -65%
FF      0.0253 mW   0.0069 mW   -73%
======  ==========  ==========  ======

The worst slack of each session, and the pins over a slew or capacitance
limit, are given in the following table. The top was not closed in P7,
and the misses that it had stay where they were or improve.

======  =====  ======================  ======================  ==========
Corner  Mode   Setup, P7 -> V2 (ps)    Hold, P7 -> V2 (ps)     Slew, cap
======  =====  ======================  ======================  ==========
SS      func   -10.6 (equal)           +0.7 (equal)            55 -> 54
SS      shift  +144.5 -> +27.7         +26.5 (equal)           55 -> 54
TT      func   +255.6 -> +239.6        -6.7 (equal)            6 (equal)
TT      shift  +472.7 -> +402.1        +13.4 -> +15.1          6 (equal)
FF      func   +317.5 -> +297.3        -15.5 -> -11.8          4 (equal)
FF      shift  +653.4 -> +600.6        -15.5 -> -11.8          4 (equal)
======  =====  ======================  ======================  ==========

The shift mode's setup at SS fell on the reset bound (``set_max_delay``
1250 ps from ``rst_n`` through the test bypass to
``u_command_bridge.command_ack``), on which three cells went from SLVT to
LVT and five from LVT to RVT; its 27.7 ps still keep the 20 ps margin.
The cells that keep their closed flavour are given in the following table,
from the search, before the 18 cells that the checks returned.

============================================  =======  =======
Reason                                         SLVT     LVT
============================================  =======  =======
clock tree (buffers and clock gates)           141      36
sequential (lockup latches, synchronisers)     28       1
slack below the cost of a step                 85       55
stepped back after a try                       48       91
============================================  =======  =======

3.1 Sign-off
------------

``make signoff-top-vt`` ran on the copies in ``build/h-vt/signoff/top``,
with the tile's ECO run V1 as the macro's report, and took 105 minutes. It
ended in ``SIGNOFF FAIL`` with 25 checks passed. ``frozen`` passed with 0
changes in 22 items (logic, placement, pins, outline, clock tree, M1 to M9
and V1 to V8), with 6,173 cells resized and 0 added, removed or moved;
``equiv``, ``drc``, ``lvs``, ``routing``, ``rtl``, ``mutants`` and
``power`` passed. ``goals`` passed with a leakage of 1.044 mW at TT on the
sign-off workload, against 1.082 mW in P7 (total power 61.33 mW against
61.81 mW), and ``faults`` passed ``slvt_heavy_top``.

Five of the failed checks are P7's open misses, which the ECO did not
cause, and two follow from the configuration being new. They are
given, against P7, in the following table.

==============  ==============================================  ==============================================
Check           P7                                              V2
==============  ==============================================  ==============================================
slack, setup    -10.6 ps, 1 endpoint (func, SS)                 -10.6 ps, 1 endpoint
slack, hold     -17.8 ps func FF (98 endpoints),                -17.8 ps func FF (87 endpoints),
                -31.5 ps shift SS (23)                          -24.1 ps shift SS (18)
electrical      54 slew pins (worst 469.4 ps), 1 cap pin at SS  53 slew pins (worst 469.2 ps), 1 cap pin at SS
clocks          66.7 ps clock slew at TT, 18 pins               66.7 ps, 18 pins
ir              VSS 5.697%                                      VSS 5.705%
gatesim         lane schedule assertion in every run            the same
levels          tile T5 says PASS                               tile V1 says FAIL (its record check)
record          -                                               no row for ``neuron_engine.vt``
==============  ==============================================  ==============================================

The VSS drop grew by 0.008 points at the same spot (39.9 mV at 288.8,
155.5 um). The ECO moved no wire, so the change comes from the swapped
cells' power on the workload; the drop was over its 2% limit before.

4 Closed tile, run V3
=====================

``make tile-vt`` ran on the closed tile of run T6 (``6_final.odb`` with
``5_4_eco.spef``) on commit ``23d7169``. The search took 609 s and each check
about 95 s; round 1 of the checks stepped nothing back. The mix before and
after is given in the following table, counted over standard cells (fill,
decaps and taps left out).

======  ================  ================  =================  =================
Vt      Cells, T6         Cells, V3         Area, T6           Area, V3
======  ================  ================  =================  =================
RVT     41,466 (72.8%)    49,319 (86.6%)    4,862.9 um2        5,605.5 um2
LVT     1,279 (2.2%)      5,040 (8.8%)      133.7 um2          526.5 um2
SLVT    14,212 (25.0%)    2,598 (4.6%)      1,412.8 um2        277.4 um2
total   56,957            56,957            6,409.4 um2        6,409.4 um2
======  ================  ================  =================  =================

``flow/check_vt_mix.py`` gives ``PASS SLVT share 4.56%, at most 35%`` and
``PASS RVT share 86.59%, at least 30%``. Of 12,427 cells swapped, 7,040
went from SLVT to RVT, 4,574 from SLVT to LVT and 813 from LVT to RVT;
11,105 fill cells followed them. Leakage as OpenSTA gives it, with the
default activity, fell from 0.1171 to 0.0314 mW at TT (-73%), from 0.7582
to 0.2439 mW at SS (-68%) and from 0.0750 to 0.0204 mW at FF (-73%). The
worst slack of each session is given in the following table.

======  =====  ======================  ======================
Corner  Mode   Setup, T6 -> V3 (ps)    Hold, T6 -> V3 (ps)
======  =====  ======================  ======================
SS      func   +12.5 -> +13.8          +38.5 -> +38.2
SS      shift  +7,168.1 (equal)        +38.5 -> +38.2
TT      func   +365.4 -> +360.5        +23.8 (equal)
TT      shift  +7,257.5 (equal)        +24.2 -> +23.9
FF      func   +432.0 (equal)          +13.5 (equal)
FF      shift  +7,310.3 (equal)        +15.0 (equal)
======  =====  ======================  ======================

No slew, capacitance or fanout violation exists before or after. Kept at
their closed flavour: 95 clock tree cells, 17 sequential cells, 49 LVT
cells on port paths, 2,177 cells whose slack was below a step's cost and
726 stepped back after a try; 901 more went from SLVT to LVT and were
stepped back from RVT. ``flow/compare_views.py`` found the ECO's views equal
to the closed ones, arc by arc, at every corner, with the insertion
delays and the abstract (``PASS  every arc within 0.01 in SS TT FF,
abstract equal``), so the top's closure on the tile's views stands.

``make signoff-tile-vt`` (``signoff run signoff/neuron_tile.vt.toml
--record``, ``-j 4``) ended in **SIGNOFF PASS** with 29 checks passed, and
``macros``, ``antenna``, ``rebuilt``, ``levels`` and ``record`` not
applicable. ``frozen`` passed 16 of 16 items, ``equiv`` 5 of 5,
``gatesim`` 18 of 18. Leakage on the sign-off workload at TT is 0.0428 mW
against T6's 0.1563 mW (-72.6%, goal at most 0.1562 mW) and total power
2.035 mW against 2.198 mW. Sign-off slack: setup +13.8 ps at SS, hold
+33.8 / +20.4 / +10.8 ps at SS / TT / FF, in both modes, as in T6. Its
figures are the ``neuron_tile.vt`` rows of ``runs/signoff.csv``.

5 Tile T7, run V4
=================

``make tile-vt`` ran again on the closed tile of run T7 (``6_final.odb``
with ``5_4_eco.spef``, built from an empty build folder on commit
``e7421d8``), with the scripts of V3, on commit ``521c9c6``. The search took
482 s and each check 89 to 116 s, beside the top's detailed route; round 1
of the checks stepped nothing back. The mix before and after, counted over
standard cells (fill, decaps and taps left out), is given in the following
table (``build/neuron_tile/vt/mix.txt``).

======  ================  ================  =================  =================
Vt      Cells, T7         Cells, V4         Area, T7           Area, V4
======  ================  ================  =================  =================
RVT     41,449 (72.8%)    49,496 (86.9%)    4,860.2 um2        5,621.4 um2
LVT     1,276 (2.2%)      4,960 (8.7%)      133.5 um2          520.9 um2
SLVT    14,244 (25.0%)    2,513 (4.4%)      1,416.5 um2        267.9 um2
total   56,969            56,969            6,410.1 um2        6,410.1 um2
======  ================  ================  =================  =================

Of 12,550 cells swapped, 7,228 went from SLVT to RVT, 4,503 from SLVT to
LVT (925 of them stepped back from RVT) and 819 from LVT to RVT; 11,203
fill cells followed them. Leakage as OpenSTA gives it, with the default
activity, fell from 0.1173 to 0.0307 mW at TT (-74%), from 0.7597 to
0.2397 mW at SS (-68%) and from 0.0752 to 0.0200 mW at FF (-73%). The worst
slack of each session is given in the following table
(``build/neuron_tile/vt/figures.txt``).

======  =====  ======================  ======================
Corner  Mode   Setup, T7 -> V4 (ps)    Hold, T7 -> V4 (ps)
======  =====  ======================  ======================
SS      func   +16.8 -> +18.1          +36.9 (equal)
SS      shift  +7,161.4 (equal)        +37.8 -> +37.6
TT      func   +361.4 -> +354.1        +23.4 -> +23.2
TT      shift  +7,257.4 (equal)        +23.4 -> +23.2
FF      func   +427.2 (equal)          +14.2 (equal)
FF      shift  +7,310.6 (equal)        +15.0 (equal)
======  =====  ======================  ======================

No slew, capacitance or fanout violation exists before or after. The cells
that keep their closed flavour are given in the following table, with the
reason (``build/neuron_tile/vt/reasons.txt``).

============================================  =======  =======
Reason                                         SLVT     LVT
============================================  =======  =======
clock tree (buffers and clock gates)           49       46
sequential (their clock pins set the tree)     19       0
on a port path or loading one                  0        49
slack below the cost of a step                 1,771    290
stepped back after a try                       674      72
============================================  =======  =======

``flow/compare_views.py`` found the ECO's views equal to the closed ones,
arc by arc, at every corner, with the insertion delays and the abstract
(``PASS  every arc within 0.01 in SS TT FF, abstract equal``), so the top
(run P10, on T7's closed views) stands on them.

``make signoff-tile-vt VT_SIGNOFF_ARGS="-j 4"`` (``signoff run
signoff/neuron_tile.vt.toml --record``) ended in **SIGNOFF PASS** with 29
checks passed after 81 minutes beside the top's stages, and ``macros``,
``antenna``, ``rebuilt``, ``levels`` and ``record`` not applicable::

    SIGNOFF PASS neuron_tile.vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

``frozen`` passed 16 of 16 items (12,550 cells resized, 0 added, removed
or moved, 0 nets rerouted), ``equiv`` 5 of 5 and ``gatesim`` 18 of 18.
Leakage on the sign-off workload at TT is 0.0421 mW against T7's 0.1566 mW
(-73.1%, goal at most 0.1562 mW), and total power 2.033 mW against
2.198 mW. Sign-off slack: setup +18.1 ps at SS, hold +36.9 / +20.6 /
+11.4 ps at SS / TT / FF in both modes, as in T7. Its figures replace V3's
in the ``neuron_tile.vt`` rows of ``runs/signoff.csv``.

6 Tile T8, run V5
=================

``make tile-vt`` ran on the closed tile of run T8 (section 14 of
``runs/closure.rst``, commit ``a88ef8a``), with V4's scripts. The search
took 318 s and each check 52 to 76 s; round 1 of the checks stepped
nothing back (``build/neuron_tile/vt/mix.txt``):

======  ================  ================  =================  =================
Vt      Cells, T8         Cells, V5         Area, T8           Area, V5
======  ================  ================  =================  =================
RVT     41,469 (72.8%)    49,441 (86.8%)    4,863.1 um2        5,616.6 um2
LVT     1,278 (2.2%)      4,994 (8.8%)      133.6 um2          521.7 um2
SLVT    14,208 (24.9%)    2,520 (4.4%)      1,412.6 um2        271.0 um2
total   56,955            56,955            6,409.3 um2        6,409.3 um2
======  ================  ================  =================  =================

Of 12,500 cells swapped, 7,160 went from SLVT to RVT, 4,528 from SLVT to
LVT (862 of them stepped back from RVT) and 812 from LVT to RVT; 11,176
fill cells followed them. Leakage as OpenSTA gives it fell from 0.1171 to
0.0308 mW at TT, from 0.7580 to 0.2404 mW at SS and from 0.0750 to
0.0201 mW at FF. Worst slacks (``build/neuron_tile/vt/figures.txt``):

======  =====  ======================  ======================
Corner  Mode   Setup, T8 -> V5 (ps)    Hold, T8 -> V5 (ps)
======  =====  ======================  ======================
SS      func   +12.4 -> +14.0          +38.2 -> +37.9
SS      shift  +7,172.4 (equal)        +38.2 -> +37.9
TT      func   +366.7 -> +361.6        +22.3 (equal)
TT      shift  +7,258.6 (equal)        +23.9 -> +23.6
FF      func   +433.1 (equal)          +13.2 (equal)
FF      shift  +7,311.4 (equal)        +14.8 (equal)
======  =====  ======================  ======================

No slew, capacitance or fanout violation exists before or after. Kept at
their closed flavour: 95 clock tree cells, 17 sequential cells, 49 LVT
cells on port paths, 2,104 cells whose slack is below the cost of a step
and 721 stepped back after a try (``build/neuron_tile/vt/reasons.txt``).
``flow/compare_views.py`` found the ECO's views equal to the closed ones
at every corner, with the insertion delays and the abstract.

``make signoff-tile-vt SIGNOFF_FLAGS="--record -j 4"`` ended in **SIGNOFF
PASS** with 29 checks passed (about 30 minutes, beside the top's ECO)::

    SIGNOFF PASS neuron_tile.vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

``frozen`` passed 16 of 16 items (logic, placement, pins, outline, clock
tree and every layer unchanged). Leakage on the sign-off workload at TT
is 0.0421 mW (goal at most 0.1562 mW), total power 2.032 mW against T8's
2.196 mW; sign-off slack is +14.0 ps of setup at SS and +9.5 ps of hold at
FF. Its figures replace V4's in the ``neuron_tile.vt`` rows of
``runs/signoff.csv``.

7 Top P14, run V6
=================

``make top-vt`` ran on the closed top of run P14 (section 14 of
``runs/closure.rst``), timed on V5's tile views, with the scripts of this
section's commit. Its first start, on the scripts of V5, stopped at the end
of its search: one endpoint, ``u_result_spine.data_out[60]$_DFF_P_/D``
(+7.66 ps at SS, under the 20 ps margin), read +7.46 ps with no swapped
cell on its path or on the path's nets. A probe that timed the closed
database with and without the search's 6,058 swaps found the cause: the
slew at ``_30960_/Y``, the OR3x2 before the register, rose from 40.27 to
41.36 ps, and the register's setup time with it by 0.22 ps, because OpenSTA
gives a pin the worst slew of all arcs into it and swaps in the cone of
another input of that OR3x2 slowed its slowest input edge.
``flow/vt_eco.tcl`` now counts, among the cells that a path may step back,
the swapped cells near each other input of the path's cells (on its net or
up to three stages back), and the second start ended clean. The tile's ECO
ran again on the changed script and made the same 12,500 swaps.

The search took 79 s and each check about a minute; round 1 of the checks
stepped 4 cells back (5,798 to 5,794 swaps), round 2 none (``build/neuron_engine/vt/mix.txt``):

======  ================  ================  =================  =================
Vt      Cells, P14        Cells, V6         Area, P14          Area, V6
======  ================  ================  =================  =================
RVT     30,837 (82.8%)    36,347 (97.6%)    4,446.1 um2        5,008.3 um2
LVT     4,106 (11.0%)     675 (1.8%)        406.3 um2          67.9 um2
SLVT    2,311 (6.2%)      232 (0.6%)        252.0 um2          28.1 um2
total   37,254            37,254            5,104.4 um2        5,104.4 um2
======  ================  ================  =================  =================

Of 5,794 cells swapped, 3,715 went from LVT to RVT, 1,795 from SLVT to RVT
and 284 from SLVT to LVT; 40,651 fill cells followed them. Leakage as
OpenSTA gives it, the SRAMs' 1.0312 mW apart, fell from 0.0342 to
0.0092 mW at TT, from 0.2735 to 0.1010 mW at SS and from 0.0207 to
0.0056 mW at FF. Worst slacks (``build/neuron_engine/vt/figures.txt``):

======  =====  ======================  ======================
Corner  Mode   Setup, P14 -> V6 (ps)   Hold, P14 -> V6 (ps)
======  =====  ======================  ======================
SS      func   +7.7 (equal)            +23.9 (equal)
SS      shift  +160.7 -> +49.2         +39.1 (equal)
TT      func   +200.3 -> +178.6        +18.5 (equal)
TT      shift  +462.2 -> +407.1        +24.4 (equal)
FF      func   +281.4 -> +267.0        +14.9 (equal)
FF      shift  +609.9 -> +579.2        +15.2 (equal)
======  =====  ======================  ======================

No slew, capacitance or fanout violation exists before or after. Kept at
their closed flavour (``build/neuron_engine/vt/reasons.txt``): 122 clock
tree cells, 7 sequential cells, 104 cells whose slack is below the cost of
a step and 386 stepped back after a try. The top's leakage goal in
``signoff/neuron_engine.vt.toml`` is now at most 1.073 mW at TT, under
P14's sign-off figure of 1.0741 mW (SRAMs included).

``make signoff-top-vt SIGNOFF_FLAGS="--record -j 6"`` on V6 (a first start
beside the top's sign-off was stopped three minutes in, when both runs
together left 6 GB of the machine's 47 GB free) failed ``slack``, with 41
of its 42 items passed::

    fail setup/func/SS: -0.002805 ns (at least 0), spike_ready to u_spike_queue.skid_data[15]$_DFFE_PP_/D; 8 of 11451 endpoints miss, by 0.01106 ns in all

The eight paths run from the input port ``spike_ready`` through cells that
the ECO had swapped (``_44077_``, a NOR2x1, and the cells after it, now
RVT) to ``u_spike_queue.skid_data``; the closed top passes them in its
sign-off run, and the ECO's own timing, on the flow's SDC, kept them above
its 20 ps margin. Sign-off times a port path against the port budgets of
its configuration, which the flow's SDC does not carry, so the top's ECO
now keeps the cells of its port paths at their closed flavour, as the
tile's does (``KEEP_PORT_PATHS`` at 1 in ``flow/vt.mk``); run V7 is that
ECO.

8 Top P14, run V7: port paths kept
==================================

``make top-vt`` with the top's port paths kept (commit ``dd88974``; run in
``build/neuron_engine/vt7`` beside V6's folder) on the same closed top:
1,116 cells on port paths kept their flavour (730 LVT, 386 SLVT), and the
search and checks ended with 4,974 swaps, none unresolved:

======  ================  ================  =================  =================
Vt      Cells, P14        Cells, V7         Area, P14          Area, V7
======  ================  ================  =================  =================
RVT     30,837 (82.8%)    35,572 (95.5%)    4,446.1 um2        4,922.1 um2
LVT     4,106 (11.0%)     1,093 (2.9%)      406.3 um2          117.0 um2
SLVT    2,311 (6.2%)      589 (1.6%)        252.0 um2          65.3 um2
total   37,254            37,254            5,104.4 um2        5,104.4 um2
======  ================  ================  =================  =================

Leakage as OpenSTA gives it, the SRAMs apart, falls from 0.0342 to
0.0135 mW at TT, from 0.2735 to 0.1328 mW at SS and from 0.0207 to
0.0081 mW at FF. Every worst slack of section 7's table is unchanged, but
setup at SS in the functional mode (+7.7 to +7.8 ps); no slew,
capacitance or fanout violation exists before or after.
``make signoff-top-vt VT_TOP_DIR=build/neuron_engine/vt7 SIGNOFF_FLAGS="--record -j 8"``
ended in **SIGNOFF PASS** (42 minutes)::

    SIGNOFF PASS neuron_engine.vt: 31 passed; not applicable: antenna, rebuilt, record

``frozen`` passed 22 of 22 items and ``slack`` 42 of 42. Leakage on the
sign-off workload at TT is 1.0475 mW (goal at most 1.073 mW; P14 1.0741
mW, the SRAMs included), total power 60.69 mW against P14's 62.04 mW;
setup +7.8 ps at SS and hold +14.9 ps at FF. Its figures are the
``neuron_engine.vt`` rows of ``runs/signoff.csv``.

9 Open points
=============

- The top's Vt ECO is signed off on run V7, made with
  ``VT_TOP_DIR=build/neuron_engine/vt7``; ``make signoff`` builds it in
  the default folder, ``build/neuron_engine/vt``.
- The search saves most where slack is wide. In a first tile run, before
  the step-backs took the latest pass first, a pass factor of 0.5 stepped
  back more than it swapped (849 steps, 880 step-backs), so the passes end
  at 0.75.
- Flops, latches and clock gates keep their flavour, since their clock pins
  load the tree that was balanced for them.
- The ECO scripts only judge timing with OpenSTA on the flow's SPEF; the
  sign-off runs extract again.
