..
   ============================================================================
   closure.rst : runs T6 and P8, both levels closed class by class
   ============================================================================

Closure of both levels (runs T6 and P8)
=======================================

Run P7 (commit e1b82da stages) and run T5 (d5fe76c) were the starting point.
Each class below was diagnosed on P7's routed database and sign-off reports,
and every fix went into one rebuild: T6 (the tile's ECO stage onward) and P8
(the top from its power grid onward).

1 IR drop, top
--------------

Sign-off's ``ir`` check on P7 read::

    ir/VSS  5.7% static drop (at most 2.0%), 39.9 mV at (288.8, 155.5) um
    ir/VDD  pass

Binning each net's node voltages (``ir/VSS.voltage.csv``, 20 um bins) showed
two bands of VSS drop along the spine, at y = 140 to 160 um and 180 to
200 um, from x = 140 to 440 um, while VDD stayed under 5 mV everywhere. The
worst nodes all lay on one rail, y = 155.52 um, the bottom edge of the
spine's first row.

The straps of each net around (288.8, 155.5) um, read from the final
database, gave the cause. The tile macro grid had a halo of 1.08 um, so the
core grid's M5 straps in the spine began 1.08 um above the tiles' top edge.
pdngen then trimmed each strap to its last via: VSS M5 straps ran from
155.916 to 194.963 um and VDD's from 155.767 to 195.233 um. The spine's first
and last rails (155.52 and 195.48 um) are both VSS, since the spine holds an
even number of rows, so these two rails had no via to any strap and drew
their current along M1 and M2 from the spine's ends. VDD's outer rails lie
0.27 um inside and were caught.

Fix: the tile grid's halo is 0.54 um above and below the tiles
(flow/top/pdn.tcl). The VSS straps then run from 155.497 to 195.503 um and
the net gets 8 more M2-M5 via stacks in the same window.

Sign-off's ``ir`` check on P8's routed database read::

    drop/VDD pass 0.85543 % (at most 2), 5.99 mV at (20.52, 238.41)
    drop/VSS pass 0.88386 % (at most 2), 6.19 mV at (20.52, 281.34)

=======  ==================  ==================
Rail     P7                  P8
=======  ==================  ==================
VDD      4.63 mV (0.66%)     5.99 mV (0.86%)
VSS      39.88 mV (5.70%)    6.19 mV (0.88%)
=======  ==================  ==================

Both worst nodes of P8 are clock pads beside the row FIFO SRAMs at the west
edge. The picture gives each rail's worst drop in 2 um bins, P7 above and
P8 below, VSS left and VDD right, from blue (none) to red (40 mV), with
black where no cell sits (tiles and SRAMs). It is written by
flow/ir_map.py from the runs' ``ir/NET.voltage.csv``.

.. image:: img/neuron_engine_ir.png
   :width: 570px

2 Setup and the gap between the view and flat timing
----------------------------------------------------

The top's one setup miss in P7 ran from ``u_tile1/rec_out_valid`` to
``u_result_spine.data_out[62]``, -10.6 ps through the tile's view and
-29.8 ps in flat timing. The two reports agree to 0.3 ps up to the tile's
output pin (835.6 and 835.9 ps). The 19 ps appear at the top's first buffer,
``place9203`` (BUFx3), which took 60.4 ps flat against 41.2 ps through the
view. The tile's output was driven by the INVx1 that restores the polarity
of its QN-only scan flop, at 12.4 fF of top wire, with a slew of 145 ps. A
table view gives a lumped slew at the pin, while flat timing sees the weak
driver through the whole RC net, so the receiver's delay differs. 24 of the
tile's outputs were driven by INVx1 and 41 by INVx2.

The same path also started 150 ps late. The tile's registers were clocked at
666 ps against 517 ps for the capturing spine register, for two reasons:

- The top's tree aimed the tile pins at the mean of the view's min and max
  clock tree arcs (266.6 ps at SS), which span the tile's clock gates too.
  The tile's registers sit at 288.8 ps on average (263 to 310 ps).
- The last clock pad in front of each tile was a BUFx4 driving the tile's
  12.7 fF clock pin at a slew of 57 to 62 ps, while the view was written
  with a sharp edge. The tile's first buffer then took 59 ps instead of
  about 37 ps.

Fixes: the tile's ECO puts a BUFx6f beside every output pin, and setup
repair in that stage keeps port buffers (flow/tile/eco.tcl). The views stage
writes the registers' mean insertion per corner (neuron_tile_SS_insertion.txt),
which the top's tree now aims at, and the pads at macro clock pins are
BUFx12 (flow/top/cts.tcl).

3 Hold and the clock spread
---------------------------

The core registers' clock arrivals at SS on P7's routed database spread from
548 to 758 ps, with most between 575 and 675 ps. The late ones sit in the
channels between the SRAMs of the west region: the row FIFO's pointers and
the row accumulator's beat register at 717 to 721 ps beside the current
SRAMs, and the state memory's bank register at 758 ps between the state
SRAMs. The early ones are the command bridge's window data (576 ps) and one
result-spine register (548 ps). The row port's registers are among the late
ones, which is why the row ports' input paths missed hold. The 1,328 hold
endpoints that the FF session repairs start at -70 ps on scan hops
(``u_row_accumulator.beat[35]/SI``) between registers of different leaves.

The tree was not rebuilt around the SRAMs in this pass. Hold is repaired by
the top's new ECO stage (flow/top/eco.tcl): FF first, in both modes, to
15 ps, then SS, where setup repair sees the hold buffers. The margin of
15 ps covers the 4 to 6 ps by which flat timing reads hold worse.

4 Slew and capacitance
----------------------

P7 left 54 slew failures at SS (worst 469 ps against 320 ps at
``place9249/A``) and one capacitance failure (94.4 fF against 92.16 fF at
``place8698/Y``), all on long buffered nets. The global-route stage had
repaired them on the router's estimate with a margin of 10%, and detailed
routing then lengthened the nets over the tiles on M7. The global-route
stage now repairs with a margin of 20%, and the ECO repairs again on the
extracted wires with the same margin.

5 Clock slew
------------

The 18 failing pins (66.7 ps at TT against 60 ps) all belonged to
``u_axi_regs.g_staging[14]``'s slot gate. The gate's 32 registers are spread
over 100 um of the west region, because each bit sits beside the parameter
loader word that it feeds, and the tree builder served them with four leaves
up to 45 um across, each with a dummy load. Leaves are now held to 30 um
across (``-sink_clustering_max_diameter 30``).

6 Gate simulation
-----------------

Every gate-level run of P7 stopped on neuron_lane.sv's schedule assertion,
which is live before the synchronised reset reaches the lane. A hold-off
that waits for the lane's first reset was written in four forms, each
synthesized and compared with the frozen tile netlist (54,425 cells):

=========================================  ==============  =================
Form                                       Design check    Netlist
=========================================  ==============  =================
Flag in its own block, whole check under   not run         changed (54,732)
``ifndef SYNTHESIS``
Flag and the assertion's term under        fails           byte-identical
``ifndef SYNTHESIS`` only
Flag written by an assertion's action      passes          changed (50,945)
Flag kept in a function called from        passes          changed (53,911)
assertions
=========================================  ==============  =================

Sign-off's design check bars an ``ifdef`` on a tool outside assertions
(``rtl/tool_switches``), and every form that synthesis can see changed ABC's
mapping of the whole tile with no logic changed, which means rebuilding both
levels. The second form was committed (``2d457ea``) and taken out again
(``c29f618``) once T6's sign-off failed its design check on it. The lane is
at the frozen RTL, and the function form waits for the next full rebuild.

A fourth approach leaves the RTL alone and holds the assertion off in the
bench, where reset is known: ``tb/neuron_engine_tb.sv`` calls ``$assertoff``
at time zero and ``$asserton`` when it releases the core reset, so that
the design's assertions judge it from the release of its first core reset.
A trial with ``--only gatesim`` on P8's scratch fill passed all 18 items
(nine tests, on the synthesized and the final netlist, from three random
starts and all ones) in 356 s, and the pending row was removed. The
weakness stays in the RTL and is listed in the README: a bench that does
not hold assertions off stops on the lane's assertion from a random start.
A trial that gave the top the tile's own final netlist as its model also
passed every run, but sign-off then uses that model in the bench,
coverage and mutants as well, and CI has no tile netlist, so it was not
kept.

7 Floorplan
-----------

After detailed placement 13 dispatch-spine registers lay up to 2.7 um west
of the spine region's west end (x = 146.1 to 148.6 um against 148.784 um)
and one result-spine register at its east end; at global placement all 232
were inside. Legalization had pushed them out at the region's ends. The
group is now placed in a guide 5.4 um inside each end of the region, and the
region itself stays as planned for the check (flow/top/macros.py).

8 Scan shift, mutants and the tile's margin
-------------------------------------------

The top's shift simulation now runs all sixteen chains with the tile's own
gate netlist in all eight tiles, in Verilator, and traces every chain in the
netlist against the stitch report (``runs/scan-shift.rst``). The bench kills
the ``age_q == 11`` mutant with a new w-saturation case, and the six
surviving exp/log mutants pass the exhaustive exp/log check, so they are
equivalent on the unit's input domain (``runs/mutants.rst``). The tile's
ECO now repairs hold to 15 ps, and T6 signs off with +10.8 ps at FF
(``runs/tile-route.rst``, section 7).

9 Found on the way
------------------

- The tile's views carried the SDC's BUFx2 on every data input, which
  ``write_timing_model`` counts into that input's arcs (6 to 60 ps at SS,
  up to 20 ps at FF against views written without it). Only the clock port
  had been left bare. flow/tile/views.tcl now drops every driving cell while
  it reads the SDC.
- A run of the top through global routing on T5's views (run P8e) stopped in
  setup repair with GRT-0228 (an edge's usage at 65534). With the tree's
  double-spaced rules taken off the clock nets the repair ran, but the
  incremental route then ended with congestion (GRT-0116). A full reroute
  after it cleared the congestion and lost 75 ps of setup (WNS +21.5 to
  -56.3 ps), so the stage now keeps the repaired routes with
  ``-allow_congestion``. P8 ended the stage with no overflow.
- The top's ECO first ran SS and then FF. Hold buffers from an FF session
  cannot see SS setup, so FF now goes first and the SS session repairs
  setup with every buffer kept.
- The first FF session of P8's ECO stopped in detailed routing with
  DRT-1231 on ``u_axi_regs.g_staging[1].value[25]``'s SI pin, a net that the
  ECO had not touched. The stage now clears that net's wires and routes
  again, which the second session did once.

10 Run P8: results
------------------

P8 was built with ``make top-final`` from the power grid onward on T6's
views (commits ``5152e5f`` to ``22df507`` for the stages up to routing). The
stages' own reports read:

================================  ==================  ==================
Stage                             P7                  P8
================================  ==================  ==================
Tree, SS setup WNS (estimate)     -154.6 ps           -206.6 ps,
                                                      13 endpoints
Hold buffers at FF after the      -                   1,286
tree, both modes
Global route, SS WNS after        +5.4 ps             +9.9 ps
repair
Global-route overflow             0                   0
Detailed route, violations        0                   0
Detailed route, SS WNS            -10.6 ps            -5.8 ps, 4 endpoints
Standard cells after routing      35,031              35,353
Vt mix (SLVT / RVT)               7.7% / 80.9%        6.4% / 83.2%
================================  ==================  ==================

Sign-off's checks were run on P8's routed database before the ECO (filled
by flow/final.tcl into a scratch folder, ``--only`` the physical groups, so
not a sign-off). Setup passed in both modes at every corner (P7: -10.6 ps).
The spine check of flow/check_floorplan.py passed with all 232 registers
inside the region (P7: 14 outside), and every other floorplan item passed.
The misses that remained are given in the following table.

====================  ===========================  ==========================
Check                 P7                           P8 before the ECO
====================  ===========================  ==========================
Hold, func            -17.8 ps (FF, 98 endpoints)  -20.5 ps (FF, 114)
Hold, shift           -31.5 ps                     -56.0 ps (SS, 41),
                                                   -49.3 ps (FF, 120)
Slew, SS              54 pins, worst 469 ps        29 pins, worst 419 ps
Capacitance           1 pin                        none
Clock slew, TT        66.7 ps on 18 pins           88.0 ps on 25 pins
                                                   (``u_axi_regs.
                                                   write_address``)
Port skew, clk        pass                         92.4 ps against 62.5 ps
                                                   at SS (9 row FIFO and
                                                   row accumulator
                                                   registers)
Port buffers          pass                         13 ``s_axi_araddr`` and
                                                   ``awaddr`` inputs without
                                                   a buffer
====================  ===========================  ==========================

The ECO's FF session then repaired hold to 15 ps with 1,027 buffers, and its
detailed route ended with 123 violations (87 M2 shorts between new
hold-buffer nets and old wires) after one restart on DRT-1231. Timed at SS
on its extraction, the result missed setup by 153.9 ps on 452 endpoints.
The worst path runs from ``u_axi_regs.window_target`` through 18 hold
buffers into ``u_current1``'s ``wd_in``. The cause is in the tree, not in
the ECO: the SRAM's clock driver stood at its tap, 36.7 fF of wire from the
pin, with a slew of 196 ps and 86 ps of wire delay at FF. That wire's delay
hardly falls from SS to FF while the tree's does, so the SRAM was clocked
120 ps before the registers at SS and 105 ps after them at FF. A hold fix
at FF is then a setup miss at SS. The SS session was stopped, and the top
was not signed off in this pass.

Run P9 started from P8's placement with each macro's clock driver halfway
to its pin and a BUFx12 beside the pin (flow/top/cts.tcl). After its tree,
every macro pin lay within 25 ps below its target, and the FF hold repair of
the tree stage found a total hold slack of -5.3 ns (func) and -10.7 ns
(shift) against P8's -12.2 and -22.7 ns, but still inserted 1,232 buffers.
P9 was left in global and detailed routing when this record was written.

11 Run P9 and its ECO
---------------------

P9 (tree stage of ``ea48965``, P8's placement) routed with 0 violations in
54 minutes. The route stage's own corner table, with SS and FF in one
session, gave -148.3 ps of hold at FF on ``u_command_bridge`` to
``u_axi_regs`` crossings; that is the mixed-corner latency of the divided
``axi_clk`` that 'signoff help closing' warns of, and it is not read
further. Timed with one corner a session on the route's extraction, P9
gave the following figures.

=====================================  ==================  ==================
Figure                                 SS                  FF
=====================================  ==================  ==================
Setup, functional                      +10.9 ps            +251.6 ps
Hold, functional                       met (+1.0 ps)       -17.7 ps
Hold, test controls at 1               met                 -29.0 ps (SRAM wd_in)
Core registers' clock, min/mean/max    579 / 658 / 746 ps  359 / 401 / 470 ps
AXI registers' clock, min/mean/max     685 / 707 / 736 ps  417 / 430 / 449 ps
SRAM clock pins                        626 to 667 ps       373 to 417 ps
=====================================  ==================  ==================

The SRAM pins now follow the registers at both corners (P8: 120 ps early
at SS and 105 ps late at FF). Three classes that the ECO had not covered
were still there:

- Clock slew at TT (``flow/top/clock_plan.tcl`` at TT): 19 leaves over
  52 ps, of which 7 over the 60 ps limit. The worst were two AXI leaves
  whose 4 and 5 address registers stood in one column 131 um tall
  (88.1 ps), a leaf of 23 spine flags over 97 um (82.2 ps) and a repair
  buffer of the trunk driving 5 loads over 107 um (76.6 ps).
- Port skew at SS: the seven ``u_row_port.beat_data[0..6]`` registers at
  735.4 ps against a port-register mean of 671.9 ps (+63.5 ps against
  62.5 ps), on a leaf 87.6 um long.
- Port buffers: 16 inputs met logic with no buffer (``s_axi_araddr``,
  ``s_axi_awaddr`` and ``s_axi_awvalid``; P8 had 13), since setup repair at
  global route had removed the floorplan's buffers.

A fourth was found in the extraction: the tree stage names each macro
pin's net like the buffer that drives it (``clock_pin_*``), and OpenSTA's
SPEF reader takes a node ``clock_pin_X:8`` on such a net for pin 8 of the
instance ``clock_pin_X`` (STA-1652 on 17 nets), so those nets lost their
extracted wires.

The ECO's first session now makes those edits before it repairs hold
(``flow/top/clock_eco.tcl``, from the plans that ``clock_plan.tcl`` writes
at TT and SS): 17 nets renamed, the 7 row-port registers moved to
``clknet_leaf_22_clk_regs`` (667.6 ps, 6 um away), 22 copies of leaf
drivers placed among the far registers of the slow leaves and fed from the
drivers' own inputs, which keeps those registers at their depth, and 13
port buffers (three of the 16 inputs have no load). The tree stage itself
was not changed, since that would rebuild P9 from its tree.

The FF session then found 1,176 hold endpoints under the 15 ps margin and
inserted 1,368 buffers (1,345 functional, 23 with the test controls at 1),
and its detailed route ended with 0 violations after 43 minutes. The SS
session started at -130.7 ps of setup on 394 endpoints, the cost of those
buffers at SS. Its slew repair mended 99 slews with 22 cells resized and
45 buffers, its setup repair reached +9.0 ps with 181 cells resized (56 to
a larger size, 125 to a faster flavour), and no hold endpoint at SS was
under the margin.

The SS session's first detailed route stopped on DRT-1231 at
``u_param_loader.g_applied[23].value[17]/D`` (net ``_05491_``), which the
stage then routes again as it did in P8. The second attempt ended with 20
violations (shorts, end-of-line and spacing, scattered over the die), and
the route of those nets again was still running when the machine was
replaced; P9's ECO databases went with its build folder, so P9 has no
sign-off run. The ECO now ends with up to three clean-up rounds, the second
and third also freeing the wires of the cells within 2 and 4 um of each
violation (commit ``103a167``), and both levels are built again from an
empty build folder on that commit (section 12).

12 Runs T7 and P10: both levels from an empty build folder
----------------------------------------------------------

The machine that held P9 was replaced, and its build folder with it. Both
levels are built again from an empty build folder on commit ``e7421d8``
(``make tile-views``, then the top): run T7 for the tile, whose scripts are
those of T5 and T6, and run P10 for the top, whose scripts are P9's with the
ECO's clean-up rounds and its last FF session. This machine is a 15-core
2.0 GHz Xeon, and its stages took the following times (tile, four threads,
detailed routing on eight).

=====================================  =========  ====================
Stage                                  Time       Result
=====================================  =========  ====================
Synthesis                              147 s      54,425 cells
Floorplan, pins, scan swap, grid       47 s       -
Global placement and scan stitch       40 s       -
Repair and detailed placement          197 s      -
Clock tree and its repair              860 s      -
Global route and repair                429 s      +7.5 ps at SS, 63.5%
Detailed route                         7,827 s    0 violations
=====================================  =========  ====================

The detailed route took 130 minutes against 43.6 for T5's on the machine
before, in as many iterations (13,083, 2,273, 1,585, 65, 11, 11, 0
violations against T5's 13,014, 2,148, 1,564, 21, 2, 2, 0). T5's route
came from earlier scripts of the floorplan and scan stages, so T7's
database is not T5's, and the tile is signed off again on T7. On its
extraction T7 has +12.8 ps of setup at SS and +6.4 ps of hold at FF before
its ECO (T5: +12.2 and +7.8 ps).

T7's ECO stage, with T6's script, added the 22 input and 67 output port
buffers, 12 buffers and one resized cell for 7 slews, and 501 hold buffers
for 470 endpoints under the 15 ps margin, and routed 552 nets again (T6:
485 hold buffers for 458 endpoints, 537 nets). Its detailed route went from
2,285 violations to 0 in seven iterations; the stage took 101 minutes
(T6's route 47). On the ECO's extraction, in the stage's session with both
corners, setup is +16.8 ps at SS and hold +36.9 ps at SS and +14.0 ps at FF,
with 56,968 cells (T6: 56,957) at 64.0% of the core, 25.0% SLVT and 72.8%
RVT. Fill, GDS and the three views, one corner a session, followed
(insertion delay 290.2 ps at SS, against T6's 288.8 ps).

P10, the top on T7's views, took 8 minutes for its floorplan and grid, 10
for global placement, 2 for detailed placement and 13 for its placement
timing repair (-3.7 ps at SS on 2 endpoints after it), 7 for the tree and
4 for its hold stage, and 8.5 for global routing with repair, which ended
with no overflow and +20.6 ps of setup at SS (P9: -21.6 ps), 34,336 cells
of its own at 53.2% of the core and 6.6% SLVT. Its detailed route (eight
threads, beside the tile's Vt ECO) took 90 minutes and 22 GB at its peak,
with 9,066, 1,041, 534, 8 and 0 violations in its five iterations. Timed one
corner a session on the route's extraction (``make top-corner-check
CHECK_STAGE=5_3_route CHECK_CORNER=SS``, then ``FF``, which runs
``flow/top/corner_check.tcl`` with the stage's SDC), P10 gave the following
figures.

=====================================  ==================  ==================
Figure                                 SS                  FF
=====================================  ==================  ==================
Setup, functional                      -34.1 ps, 4         +283.5 ps
                                       endpoints
Hold, functional                       -15.6 ps            -16.1 ps
Hold, test controls at 1               +16.4 ps            -60.5 ps (SRAM
                                                           addr_in, we_in)
Slew over the limit (controls at 1)    23 pins, worst      -
                                       440.9 ps
Port registers of clk, mean            666.6 ps            -
Row-port registers against that mean   +51.2 to +62.9 ps   -
=====================================  ==================  ==================

Setup at TT is +193.2 ps. Both hold misses at SS and FF end on the scan
input of ``u_spike_queue.g_entry[50].value[4]``. The four setup misses at SS all start at
``u_tile1/rec_out_valid`` and end on ``u_result_spine.data_out``; on the
worst, a ``BUFx3`` left by the placement repair drives 47.4 fF of routed
wire at 130.5 ps of slew, and the ``OR3x2`` behind it takes 212.7 ps. At
global route the same path met; the routed wire is longer than its
estimate, which is the case that the ECO's SS session repairs with its 20%
slew margin.

The routed clock leaves, read at TT by ``clock_plan.tcl``, have 12 leaves
over its 52 ps threshold (worst ``clknet_leaf_7_clk_regs``, 80.4 ps for 21
registers over 96.6 um), for which the plan places 14 copies of the leaf
drivers. At SS, the 27 row-port registers on their leaves sat 51.2 to
62.9 ps after the mean of the 146 port registers of ``clk``, with no leaf of
their gate near the mean within 60 um; ``beat_data[0..2]``, on a leaf hung
below three wire buffers of the repair, were 0.4 ps over sign-off's 62.5 ps.
The plan was extended for that case (commit ``8e8491a``): such a leaf's
driver takes a faster flavour of the same footprint, timed in the plan's
own session on the routed wires, and the first that brings the leaf's port
registers within 45 ps of the mean is kept. Two leaf drivers went from RVT
to LVT and the third to SLVT, which puts every row-port register within
+42.5 ps of the mean (662.9 ps). The 98 port registers of ``axi_clk`` (mean
725.9 ps) were all within 45 ps.

The ECO's FF session, restarted with that plan, renamed 17 nets, swapped
the three leaf drivers, placed the 14 copies and 13 port buffers, and found
1,915 hold endpoints under the 15 ps margin in the functional mode (2,630
buffers) and 349 more with the test controls at 1 (58 buffers), against
P9's 1,368 buffers; 2,271 nets lost their wires for its route. The route
went from 3,138 violations to 348, 309, 12 and 0 in 69 minutes, and the
session took 77. On its extraction (``make top-corner-check
CHECK_STAGE=5_4_eco_ff``) the FF session left the following figures.

=====================================  ==================  ==================
Figure                                 FF                  TT
=====================================  ==================  ==================
Setup, functional                      +283.9 ps           +172.8 ps
Hold, functional                       -2.4 ps             +9.0 ps
Hold, test controls at 1               +10.2 ps            +16.8 ps
=====================================  ==================  ==================

The one miss, and the next endpoint at +0.2 ps, are registers of
``u_param_loader.g_applied`` that the plan moved onto a copy of their leaf
driver: the repair timed the copy's new net without wires (EST-0027), and
its routed wire clocks them later, which the last FF session, with its
8 ps margin, is there to mend.

The SS session then started from -109.8 ps of setup on 370 endpoints
(worst ``u_current_memory.u_current0.u_macro/wd_in[104]``), the cost of the
FF session's buffers at SS. Its slew repair mended 97 slews with 22 resized
cells and 40 buffers, and its setup repair (163 cells resized, 112 of them
to a faster flavour, 13 cloned, 14 pin swaps) stopped at +0.06 ps, since
its margin was 0; seven SS hold endpoints took a buffer each. A route that
moves slack by a few ps would have left setup misses that no later session
repairs, so the session was stopped before its route, and the SS session
now repairs setup to a 10 ps margin (commit ``bb8b523``). That change of
``flow/top/eco.tcl`` is an input of the FF session too, which therefore
runs again, on the same inputs, ahead of the SS session. It did so in 76
minutes with the same route (3,138, 348, 309, 12 and 0 violations) and the
same setup at FF (+283.9 ps), and the SS session with the 10 ps margin
started after it; the record goes on with that session.

``make signoff-tile`` (``signoff run signoff/neuron_tile.toml --record``,
``-j 6``, beside P10's stages) ended on T7::

    SIGNOFF PASS neuron_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

It took 58 minutes, with the mutant check the last to end. Its figures replace T6's in the
``neuron_tile`` rows of ``runs/signoff.csv`` (slack in ps, both modes alike
in hold).

================================  ==========  ==========
Quantity                          T6          T7
================================  ==========  ==========
Setup, func, SS                   +12.5       +16.8
Hold, SS                          +33.8       +36.9
Hold, TT                          +20.4       +20.6
Hold, FF                          +10.8       +11.4
Cell area                         6,409.4     6,410.1 um2
Power on the top's workload       2.198 mW    2.198 mW
Leakage at TT                     0.1563 mW   0.1566 mW
Coverage, lines and branches      98.5/97.1%  98.5/97.1%
Mutants caught                    26/30,      26/30,
                                  19/20       19/20
================================  ==========  ==========

FF hold keeps 5.4 ps above the flat gap of 6 ps. The Vt ECO's leakage goal
(at most 0.1562 mW at TT) stays under T7's figure, so it holds for the
ECO on T7, which has not run yet.

13 P10's ECO, a sign-off run on it, and run P11
-----------------------------------------------

P10's SS session (10 ps margin, ``flow/top/eco.tcl`` of ``38d17da``) mended
97 slews at its 20% margin with 22 resized cells and 40 buffers, repaired
setup from -109.8 ps to +10.5 ps (253 cells resized, 169 of them to a faster
flavour, 13 cloned, 18 pin swaps), and put seven hold buffers on endpoints
that its 15 ps margin caught at SS (``u_axi_regs.write_data``, +6.3 ps). It
rerouted 488 nets with 0 violations and took 65 minutes. Its own report on
the new extraction then read setup at SS of -89.8 ps on 202 endpoints (TNS
-5,262.9 ps) and 14 pins over the slew limit (worst 440.3 ps).

The last FF session (8 ps margin) found 21 hold endpoints and added 20
buffers, and then printed "no cell or wire changed" and kept its input's
wires: the resizer had already taken the wires off the 20 nets that it
split, so the loop that counts touched nets, which looked only at nets with
wires, counted none. Its database had 40 nets without wires, and fill and
GDS went on from it.

A sign-off run on that database (``make signoff-top``, begun before the
open nets were found; it is a diagnostic run, and its rows in
``runs/signoff.csv`` were not kept) gave:

====================  ========  =============================================
Check                 Result    Finding
====================  ========  =============================================
parasitics, lvs,      FAIL      the 40 nets without wires (opens)
routing
slack                 OPEN      setup at SS -89.7 ps, 202 of 11,451 endpoints;
                                hold at FF -6.8 ps (3 endpoints); shift-mode
                                hold -35.2, -23.2 and -13.4 ps at SS, TT and
                                FF (29, 24 and 25 endpoints), all from
                                ``s_axi_*`` into ``u_axi_regs``
electrical            OPEN      14 pins over the slew limit at SS, worst
                                ``_46841_/Y`` 440.3 ps against 320 ps
clocks                OPEN      port skew at SS 73.5 ps against 62.5 ps: 60 of
                                clk's 156 port registers, the spike queue's
                                among them; clock slew at TT passed
power, ir             ERROR     stopped: a ``pkill -f`` meant for a separate
                                power run matched this run's power session too
lock, size,           PASS      DRC took 88 of the run's 100 minutes
structure, design,
crossings, corners,
placement,
exceptions,
constrained, sdc,
bench, coverage,
macros, gatesim,
mutants, rtl, drc,
levels, goals
====================  ========  =============================================

.. image:: img/neuron_engine_p10_gds.png
   :width: 640px

The picture shows P10's GDS after its ECO (``flow/render.py``, M4 to M7 with
the tiles' own wiring; the SRAMs are black boxes on the west side).

Each finding was read in the reports and traced to its cause:

- **Setup.** 194 of the 202 failing endpoints start at
  ``u_axi_regs.window_target``, whose output feeds the window's write path to
  the SRAMs and the command bridge's capture registers through 30 hold
  buffers in series, 16 of them from the tree stage's hold repair. Seven
  (``hold17456`` to ``hold17462``, 28 ps each at SS) were read at first as the
  SS session's, from their count and their names; run P11 below showed them
  to be the first FF session's, from its repair with the test controls at 1
  (they are among its last 58 buffers by number), which checks setup only
  in that view. The SS session's setup repair had then cloned and resized
  along these paths to +10.5 ps on its own timing, which P11 showed to be
  optimistic. The four other failing paths are the tile-1 and tile-3 paths
  to the result spine and ``u_axi_regs.command_code[3]``.
- **Shift-mode hold.** The sessions time the functional SDC and, in the
  first session, a view with the test controls at 1 on that SDC. Sign-off's
  shift mode has its own SDC, in which axi_clk is not defined and every
  clocked port is timed against clk's core registers; the register block is
  then clocked about 120 ps after them. In OpenSTA, an ICG whose SE is held
  at 1 passes no rising edge, so a session with the shift SDC left the
  register block untimed ("No paths found" to
  ``u_axi_regs.write_data[19]``). With the ICG SE pins at 0 in place of 1
  (the gate then passes the clock, as ENA is not constant) the same path
  reads -32.5 ps, against sign-off's -35.2 ps.
- **Slew.** The 14 pins are on nets that the SS session did not change:
  ``AO22x2`` cells, the largest of their kind, driving 43 to 53 fF of routed
  wire to tile inputs (``u_tile5/rec_in_data[31]``, 100 ps of wire delay).
  repair_design left them.
- **Port skew.** At SS on sign-off's extraction the spike queue's 84 port
  registers (``skid_data``, ``spike_data``, ``step_number``) are clocked at
  571.7 to 605.3 ps, 68 to 73.5 ps before the mean of clk's port registers
  (645.2 ps); on the route's extraction in the flow they sat 51 ps before
  it, and the clock plan looked only at late registers.
- **Opens.** The counting fault above.

The fixes (commit ``accd193``), each at its cause:

- ``eco.tcl`` counts new, resized and moved cells and nets that lost their
  wires, and ``flow/top/open_nets.tcl`` stops a session whose route leaves a
  net of two pins or more without wires. Run on the check session's
  database it stops with 40 nets; on the SS session's it passes.
- ``flow/top/shift_plan.tcl`` times each corner with the shift SDC and the
  ICG SE pins at 0, and lists each endpoint under the session's margin whose
  path starts at a port. The next session puts buffers before each listed
  pin, as many as the worst corner asks for at the smallest buffer delay
  measured there. Endpoints from registers are listed, not planned, and
  left to the functional hold repair; on the FF session's database the one
  such miss at FF (-2.4 ps into ``u_param_loader``) is the functional miss on
  the same path.
- The SS session repairs hold only where it misses (``TOP_ECO_SS_HOLD_MARGIN``
  0), since a hold buffer that it adds after its setup repair costs setup
  that no later session repairs; with its 15 ps margin it had buffered seven
  endpoints at +6.3 ps. The test-controls view was kept in the first FF
  session, where it had mended the SRAM paths of P10's route; P11 showed
  that it was the cause of the seven buffers above, and it is taken out in
  run P12.
- A net with a pin over its slew limit after repair_design gets a BUFx12f at
  its driver (``eco_edits.tcl``).
- The clock plan now also delays a leaf whose port registers are more than
  45 ps before the mean, with a buffer of its driver's cell below the driver.
  On P10's route it chose the four spike-queue leaves
  (``clknet_leaf_51`` to ``54_clk_regs``, -57 to -50 ps), each with a
  ``BUFx8`` of about 57 ps.

The clock plan is an input of the first FF session, so the whole ECO runs
again from P10's route; that is run P11.

P11's FF session (68 minutes) renamed the same 17 nets, swapped the same
three leaf drivers, placed the 14 leaf copies, the four delay buffers below
``clknet_leaf_51`` to ``54_clk_regs`` and 13 port buffers, found 1,916 hold
endpoints in the functional view (2,631 buffers) and 349 with the test
controls at 1 (58 buffers), and routed 4,996 nets (the nets that the resizer
split now count) from 3,144 violations to 0. On its extraction at SS the
spike queue's port registers are clocked at 641.1 to 648.1 ps, against 610.0
to 645.8 ps after P10's FF session; the row port's ``beat_data`` stays at
701.5 to 711.6 ps and the dispatch's ``record`` at 682.7 to 700.2 ps.

The shift plans on the FF session's database listed 49, 42 and 49 port-path
endpoints under 15 ps at SS, TT and FF (buffer delays 20.2, 13.9 and
10.3 ps), and at FF 293 endpoints from registers, one of them under 0 (the
functional -1.4 ps into ``u_param_loader``). P11's SS session (68 minutes)
buffered 10 nets over the slew limit at their drivers, repaired setup from
-109.8 ps to +10.5 ps on its own timing (253 cells resized, 13 cloned, 18
pin swaps), added no hold buffer at SS, put 158 buffers before 52 shift-mode
port-path pins, and routed 764 nets with 0 violations. Its report on the
new extraction read:

=====================================  ==================  ==================
Figure at SS, functional               P10's SS session    P11's SS session
=====================================  ==================  ==================
Setup                                  -89.8 ps, 202       -77.4 ps, 219
                                       endpoints           endpoints
Pins over the slew limit               14 (440.3 ps)       4 (347.9 ps)
=====================================  ==================  ==================

The ten AO22 nets into the tiles are gone from the slew list; the four left
are input pins on nets that the session's repairs changed. Of the 219
setup endpoints, 211 start at ``u_axi_regs.window_target``, and the worst,
to ``u_command_bridge.window_read_data[70]``, still runs through seven
``BUFx2`` hold buffers (``hold17457`` to ``hold17463``), although this SS
session added none: they are among the last 58 buffers of the FF session by
number, that is, its repair with the test controls at 1. The same path read
-66.6 ps on the FF session's database and -77.4 ps after the SS session,
whose repair had taken it to +10.5 ps with a BUFx16f and two clones. A probe
on the FF session's database timed that path after single edits: resizing
``place7497`` kept its net's extracted wires (-171.5 ps as a BUFx4, -69.9 ps
as a BUFx16f), while removing it read +55.0 ps, since a net that the
resizer makes or merges has no wires and no estimate in these sessions, and
placement estimates cannot be mixed with the read SPEF there (EST-0104).
The SS session's clones and buffers were timed the same way.

After the SS session the shift plans listed two port-path endpoints at SS
and, at FF, 19 endpoints from registers under 8 ps, two of them under 0
(``u_state_memory.u_state3.u_macro/wd_in[56]`` -1.9 ps and the
``u_param_loader`` path, both functional misses as well). The last FF
session was stopped in its route, since the setup miss above needs the ECO
to run again, and P11 has no sign-off run.

The fixes (commits ``f5ac0fe`` and ``20ebfc1``, run P12 on P10's route):

- The first FF session no longer repairs hold with the test controls at 1
  on the functional SDC.
- The SS session's setup repair uses sizes, flavours and pin swaps only
  (``-skip_buffering -skip_gate_cloning``), whose timing keeps the
  extracted wires.
- The shift plans after the FF and SS sessions plan endpoints from
  registers too (``PLAN_REGISTERS``), since after a functional hold repair
  what stays under the margin in that mode is its own; a pin whose setup
  slack cannot pay for its buffers is left and printed, for sign-off's
  shift mode to judge.
- The SS session runs no repair_design: in P11 it left a BUFx2
  (``wire17509``) on 29.9 fF of wire ahead of an ``OR3x2`` on the tile-1 path
  to the result spine (150 ps of slew, 193.4 ps of delay, and the 347.9 ps
  at the ``OR3x2``'s input that heads P11's slew list), a buffer that it had
  sized on a net without wires. Nets over their slew or capacitance limit
  on the extracted wires get a BUFx12f at their driver, as the ten AO22
  nets did in P11.
- P11's command-code path to ``u_step_sequencer.step[15]`` (-31.0 ps) runs
  through four more buffers of the same test-controls repair
  (``hold17474`` to ``hold17477``).

P12's first FF session was started once with ``f5ac0fe`` alone and stopped
after 24 minutes, in its route, to take ``20ebfc1`` in. Its second start
(74 minutes) made the same clock edits as P11's (17 nets renamed, three leaf
drivers swapped, 14 leaf copies, four early leaves delayed, 13 port
buffers), found the same 1,916 hold endpoints in the functional view and
added 2,631 buffers and nothing more, and routed 4,881 nets from 3,140
violations to 335, 285, 12 and 0; setup at FF was +283.8 ps on its
extraction.

Without the test-controls buffers, the SS session found three setup
endpoints under 0 at SS, where P10 and P11 had 414. Its sizing-only repair
(five cells up, three pin swaps) stopped at +2.6 ps on
``u_result_spine.data_out[67]``, a tile-1 path, short of its 10 ps margin.
Sixteen nets over the slew limit on the extracted wires (the ten AO22 nets
into the tiles, the worst 440.9 ps, and six more) got a BUFx12f at their
drivers, it added no hold buffer at SS, and the shift plans put 483 buffers
before 385 pins: 49, 42 and 382 endpoints at SS, TT and FF, the FF ones
mostly from ``u_param_loader``'s and ``u_axi_regs``' registers, none left
for its setup. It rerouted 896 nets, from 1,733 violations after the first
pass to 0, and took 67 minutes. Its report on the new extraction:

=====================================  ==================  ==================  ==================
Figure at SS, functional               P10's SS session    P11's SS session    P12's SS session
=====================================  ==================  ==================  ==================
Setup                                  -89.8 ps, 202       -77.4 ps, 219       -56.2 ps, 10
                                       endpoints           endpoints           endpoints
Setup TNS                              -5,262.9 ps         -5,966.4 ps         -227.0 ps
Pins over the slew limit               14 (440.3 ps)       4 (347.9 ps)        5 (349.1 ps)
=====================================  ==================  ==================  ==================

Nine of the ten setup endpoints start at ``u_current_memory.next_memory``
and end on an input of the SRAM ``u_current_memory.u_current1.u_macro``; the
tenth is a tile-3 path to the result spine. On the worst, the last stage is
a shift-mode buffer (``shift_hold_22017681``, BUFx2) that drives 25.1 fF in
143.9 ps: ``eco_shift_hold`` places its buffers at the endpoint's cell
origin, which for an SRAM pin is the macro's corner and not the pin, so the
buffer drives the wire to the pin, and its setup guard assumed twice the
plan's 20.2 ps. Four of the five slews are at the inputs of shift-mode
buffers and of two placement buffers beside them; the fifth is at the limit
(320.0 ps). The next step is to place each shift-mode buffer at its pin's
own box and to count its wire in the guard; that change is an input of
every ECO session.

The last FF session found no functional hold endpoint under 8 ps at FF and
its shift plans none under 8 ps at any corner, so it kept the SS session's
database and extraction (75 seconds), and fill and GDS followed. A run of
``signoff run signoff/neuron_engine.toml --only slack,electrical,clocks``
on P12's GDS (its own folder; an ``--only`` run is no sign-off, and nothing
was recorded) gave:

====================  ========  =============================================
Check                 Result    Finding
====================  ========  =============================================
slack                 41 of 42  setup at SS -56.2 ps, 10 of 11,451 endpoints
                                (TNS -227.0 ps), as above; every hold check,
                                both modes at SS, TT and FF, passed
electrical            11 of 13  5 pins over the slew limit at SS in both
                                modes, worst ``shift_hold_48017941/A``
                                349.1 ps
clocks                pass      port skew and clock slew passed; the only
                                failing item is the pending row for clocks,
                                which nothing fails under any more and which
                                is taken off the list
====================  ========  =============================================

P12 has no full sign-off run yet.

Run P13: shift-mode buffers at their pins
-----------------------------------------

Commit ``17d8086`` changed two things in ``eco_edits.tcl``, both inputs of
every ECO session, so P13 repeated P12's three sessions on P10's route:

- ``eco_shift_hold`` places each buffer at the centre of its pin's box, not
  at the pin's cell origin. On P12's database the pin ``wd_in[89]`` of
  ``u_current1`` lies at (66.4, 261.4) um and its driver 3 um away, while
  the buffer stood at (49.7, 194.1) um, 84 um away.
- ``eco_buffer_slews`` lists pins within 10 ps of the 320 ps slew limit, by
  a design-wide ``set_max_transition`` of 310 ps for its report, restored
  to 320 ps after it.

The FF session repeated P12's (2,662 cells added, 4,881 nets rerouted, 0
violations, 79 minutes). The SS session added 44 slew buffers and 483
shift-mode buffers at 385 pins, none left for its setup, sized eight cells
and swapped two pins (its estimate: +10.8 ps on
``u_result_spine.data_out[67]``), rerouted 954 nets to 0 violations and took
71 minutes. The last FF session had nothing to mend and kept the database.
A run of ``signoff run signoff/neuron_engine.toml --only
slack,electrical,clocks`` on P13's GDS (its own folder, no sign-off,
nothing recorded):

====================  ========  =============================================
Check                 Result    Finding
====================  ========  =============================================
slack                 41 of 42  setup at SS -8.7 ps on 1 of 11,451 endpoints
                                (P12: -56.2 ps on 10); every hold check, both
                                modes at SS, TT and FF, passed (worst
                                +14.3 ps)
electrical            13 of 14  no pin over a limit; the one failing item is
                                the pending row for electrical, which is
                                taken off the list
clocks                pass      port skew and clock slew passed
====================  ========  =============================================

The last setup endpoint is ``u_tile1/rec_out_valid`` to
``u_result_spine.data_out[64]``, the tile-1 path that P7 already missed. The
tile's output arrives at 940.6 ps (533.7 ps after its clock pin), and on the
way a BUFx12f slew buffer (``slew_buffer_2417469``), placed at its driver,
drives 40.6 fF of wire to an ``OR3x2`` whose delay is then 164.5 ps. A slew
buffer at the driver moves the long wire behind it but does not shorten it;
the next step for this net is a buffer part-way along the wire, or the
``OR3x2`` moved to the spine's side, and a setup margin for the SS session
that covers the 19.5 ps by which the route took back its estimate.

**Weakness found.** The SS session's electrical reports list 207 pins over
the limit after its route, 193 of them tile input pins (``param_data``,
``param_addr``, ``rec_in_data``, ``scan_in``) with slews of up to 1,652.9 ps
at SS (``u_tile6/param_data[7]``). The design-wide limit of the session made
these visible: the tile's Liberty views carry no ``max_transition`` on their
input pins, so neither the flow nor sign-off judges the slew at a tile's
input, and the tile's own timing assumed a BUFx2 driving 5 fF there. The
44 slew buffers went to the drivers of such nets and did not bring the pin
slews down, since the wire itself is long. This is open: the tile's views
need the input pins' slew limit, and the top's nets into the tiles need
repair against it (the ``param_`` nets are the longest). The session
reports' electrical lists are therefore not sign-off's, which judges the
library's pins alone. The 10 ps slew margin itself is kept as the run used
it; a per-pin margin that leaves the views' own limits in force is the
next change.

P13 has no full sign-off run.
