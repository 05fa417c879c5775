..
   ============================================================================
   handoff.rst : hand-off views of runs T5 and P7 (H1), V8 and V9 (H2)
   ============================================================================

======================================
Run H1: hand-off views of both levels
======================================

The views of the final tile (run T5) and the final top (run P7) were built
with ``make handoff`` and checked with ``make handoff-check``, at commit
``90ab249`` with other work uncommitted in the tree (the manifests say
``dirty``). The databases were copies of ``build/neuron_tile/6_final.odb``
(sha256 ``2343d98f...``) and ``build/neuron_engine/6_final.odb``
(``35efd07f...``), the ones that the sign-off runs of T5 and P7 judged, given
through ``HANDOFF_TILE_ODB``, ``HANDOFF_TOP_ODB`` and the two GDS variables.
The output went to ``build/h-handoff/e2e`` instead of ``build/handoff``.
Every session ran on four threads.

1 Views
=======

Each level's folder holds the files of the following table. The top's
Liberty is written with the tile's own hand-off Liberty of the same corner
and the kit's SRAM views.

=============================  ======================================================
File                           Made by
=============================  ======================================================
``LEVEL.lef``                  ``write_abstract_lef -bloat_occupied_layers``
``LEVEL.v``                    ``write_verilog``, masters without a signal pin left out
``LEVEL_CORNER.spef``          ``extract_parasitics`` with the kit's rules, one
                               extraction written three times
``LEVEL_CORNER.lib``           ``write_timing_model``, one session a corner
``LEVEL_CORNER.clocks``        ``mean_clock_arrival`` in the same session
``LEVEL.gds``                  copy of the closed GDS
``LEVEL.func.sdc``,            copies of the mode constraints
``LEVEL.shift.sdc``
``LEVEL.vtmix.txt``            ``flow/check_vt_mix.py``
``LEVEL_func_CORNER.slacks``   port slacks timed flat, as signed off (SS, FF)
``LEVEL_func_CORNER``          the same without derates (SS, FF)
``.nominal.slacks``
``MANIFEST.json``              ``flow/handoff/manifest.py``
=============================  ======================================================

The netlists and SPEF files equal the sign-off's own ``layout/final.v`` and
``parasitics/SS.spef`` of both levels, apart from the SPEF date line. The
tile's abstract equals ``build/neuron_tile/views/neuron_tile.lef``. The Vt
mix passed at both levels: 25.2% SLVT and 72.6% RVT in the tile, 7.7% and
80.9% in the top.

2 What the views needed
=======================

The first top view had 218 timing groups and none on the ``s_axi_*`` pins.
``write_timing_model`` leaves out the paths of a clock generated on an inner
pin, here ``axi_clk`` on the divider's clock gate. The view session now
deletes that clock before the model is written, so its registers are timed
by ``clk`` through the gate, and the view has 384 timing groups. The
wrapper times the ``s_axi_*`` ports over two ``clk`` cycles. The deletion
also deletes the input delays that name a reference pin of ``axi_clk``, and
the sign-off's SDC helper warns that OpenSTA crashes some time after such a
delay is deleted. A trial session that went on timing after the deletion
did abort. The view constraints therefore drop every port delay together
with the driving cells (``flow/handoff/view_sdc.py``).

``write_timing_model`` ignores derates, clock uncertainty and port delays.
The top's SS view came out byte for byte the same with the derates at 1.0,
with no uncertainty and with no port delay. The views are therefore checked
against the level timed flat without derates, and the signed-off figures
are shown beside.

No shift view is written. The kit's clock gates (``ICGx*``) carry
``when : "(ENA) + (!ENA * SE)"`` on their falling ``GCLK`` arc, and under
the shift mode's case analysis the tile then has no timed path from
``scan_in`` or to ``rec_out_data``. With the condition removed in a scratch
copy of the SS libraries, the tile's shift paths came back at the sign-off's
values (7,253.18 ps from ``scan_in[0]``, 7,177.13 ps to
``rec_out_data[9]``). The sign-off reads libraries without that condition,
while ``flow/common.tcl`` reads the kit's.

The flow's own tile views (``flow/tile/views.tcl``) keep the SDC's
``BUFx2`` driver on every data input, since the SDC spares only ``clk``. The
hand-off tile Liberty, written without drivers, differs from them as the
following table gives. The top was signed off with the flow's views.

======  ====================  ======================  =================
Corner  Setup arcs            Hold arcs               Largest at
======  ====================  ======================  =================
SS      5.7 to 60.1 ps lower  5.0 to 59.5 ps higher   ``param_data[12]``
FF      up to 19.9 ps lower   up to 19.8 ps higher    ``param_data[12]``
======  ====================  ======================  =================

3 Integrator check
==================

``flow/handoff/integrate.py`` builds a one-level wrapper (``chip``) around
each level, reads the kit's LEFs and Liberty with the level's LEF and
Liberty into OpenROAD, and times every port with a budget in the sign-off
configuration: ``BUFx2_ASAP7_75t_R`` on every input and ``clk``, 5 fF on
every output, the budget counted from the block's ``clk`` pin plus the
arrival in the clocks file, 40 ps and 10 ps of uncertainty. It first
compares the pins of the Liberty, the LEF and the netlist. The difference
allowed against the level without derates is 50 ps. The results are given
in the following table (slacks in ps, worst over the compared checks).

=====  ======  ======  ==========  ===============  =======================  ======================
Level  Corner  Checks  Largest     Against signed   Worst setup: wrapper,    Worst hold: wrapper,
                       difference  off              no derates, signed off   no derates, signed off
=====  ======  ======  ==========  ===============  =======================  ======================
tile   SS      350     -39.50      -28.60 to 69.91  276.14, 315.60, 286.50   65.86, 62.22, 22.96
tile   FF      350     18.32       -11.85 to 28.83  446.03, 446.13, 429.26   28.72, 26.88, 6.98
top    SS      470     45.25       -29.56 to 86.02  248.38, 234.82, 163.19   56.18, 48.11, -15.06
top    FF      470     22.19       -14.49 to 49.91  410.98, 403.06, 361.07   24.85, 19.66, -17.84
=====  ======  ======  ==========  ===============  =======================  ======================

Both levels passed. The largest differences are at the outputs, whose view
arc is one late delay used for hold as well, and the flat run keeps an
early and a late clock arrival even without derates (19 ps apart at the
register of ``rec_out_data[9]`` at SS). Against the signed-off figures the
views read up to 86 ps better at SS. The top's hold miss at ``row_valid``
(-15.06 ps signed off) reads +56.18 ps through the views.

The flat figures as signed off were compared with the sign-off's own
``sta.tsv`` of the same database at the output ports (180 top checks, 134
tile checks) and agreed within 0.005 ps. When ``make handoff-check`` ran,
the tile's sign-off folder was being rebuilt, and the tile's comparison
comes from an earlier build of this run whose figures and views were byte
for byte the same.

The check failed on each damaged copy of the top's views that
``tests/handoff`` builds, as the following table shows (SS).

=====================================  ==================================================
Damage                                 Result
=====================================  ==================================================
``spike_valid`` delay tables x 1.25    FAIL, setup -194.53 ps, hold +208.72 ps off
``PIN spike_valid`` removed from LEF   FAIL, pin missing from the LEF, port untimed
FF Liberty in place of SS              FAIL, 465 of 470 checks outside, up to +396.59 ps
``neuron_engine_SS.clocks`` removed    cannot run, exit 2
=====================================  ==================================================

4 Times
=======

The steps took the times of the following table (seconds, from the stamp
logs).

===========================  ===================  ===================
Step                         Tile                 Top
===========================  ===================  ===================
export (LEF, netlist, SPEF)  39.2                 49.7
Vt mix                       2.8                  5.8
view SS, TT, FF              70.6, 71.6, 83.5     62.7, 61.9, 63.7
flat slacks SS, FF           110.3, 96.9          91.5, 92.2
===========================  ===================  ===================

``make handoff`` took 15 min 19 s from an empty folder and
``make handoff-check`` 1 min 27 s, of which the test took 49 s.

5 Not done
==========

No shift view was written (section 2), and no view carries the 5% derates.
The Liberty gives the supply pins ``VDD`` and ``VSS`` as plain inputs, as
``write_timing_model`` writes them. The mode constraints source
``/opt/signoff/sdc.tcl``, which is not in the folder. The SRAMs have a
typical view only, so the top's SS and FF views time them at typical. No
sign-off run has read the hand-off views.


6 Run H2: the release build's views
===================================

``make signoff`` of the release build wrote the views of both levels from
the Vt ECO databases, ``build/neuron_tile/vt/7_vt.odb`` (run V8, sha256
``b77c55b6...``) and ``build/neuron_engine/vt/7_vt.odb`` (run V9,
``5fb1ded3...``), into ``build/handoff``. The views were written on
``bbaad05``; the run on ``f1fb1f0`` found every view's stamp up to date and
wrote the manifests again, since ``flow/handoff/manifest.py`` had changed.
Each manifest names commit ``f1fb1f0`` with a clean tree and the sign-off
run that judged its database, ``build/signoff/neuron_tile.vt`` and
``build/signoff/neuron_engine.vt``, both PASS on the same database. Each
folder holds the 19 files of section 1 (336 MB for the tile, 366 MB for
the top). The Vt-mix reports give 4.5% SLVT and 86.9% RVT for the tile and
1.2% SLVT and 96.2% RVT for the top.

Before ``f1fb1f0`` the manifest named the closed level's sign-off run with
``same_database`` false, and the integrator check compared nothing with
the signed-off figures ("the sign-off run in build/signoff/neuron_engine
judged another database"). Both now try the level's own run first and then
its Vt ECO's (``LEVEL.vt``). ``make handoff-check`` on that build gave the
results of the following table (slacks in ps).

=====  ======  ======  ==========  ===============  =======================  ======================
Level  Corner  Checks  Largest     Against signed   Worst setup: wrapper,    Worst hold: wrapper,
                       difference  off              no derates, signed off   no derates, signed off
=====  ======  ======  ==========  ===============  =======================  ======================
tile   SS      350     +28.98      -3.71 to 69.68   270.51, 286.17, 271.23   77.40, 74.29, 34.78
tile   FF      350     +12.14      -1.70 to 29.58   428.51, 435.78, 428.32   32.08, 29.89, 9.56
top    SS      470     -43.57      -31.23 to        164.27, 147.29, 70.19    85.23, 72.47, 48.23
                                   103.28
top    FF      470     -19.64      -13.81 to 58.96  348.13, 339.33, 293.55   35.22, 26.40, 21.19
=====  ======  ======  ==========  ===============  =======================  ======================

Both levels passed: every port within the 50 ps tolerance of the level
timed without derates, and 0 of 178 (tile) and 246 (top) signal pins
differing between Liberty, LEF and netlist. The derived output slacks
matched the Vt ECO sign-off's own ``sta.tsv`` within 0.005 ps on 134 tile
and 180 top checks at SS and FF. The top's largest difference, -43.57 ps at
SS (H1: 45.25 ps), is within the tolerance; the port that gives it was
not looked up. The damaged views of
``tests/handoff`` failed the check as in section 3 (5 tests passed).

What section 5 lists as not done still holds for H2.

