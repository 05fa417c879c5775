..
   ============================================================================
   power.rst : power by group of runs T5 and P7, and of T9 and P15
   ============================================================================

==============================================
Runs T5, P7, T9 and P15: power by group
==============================================

The power of the final tile (run T5) and the final top (run P7) was split by
group and by instance class with ``flow/power_groups.tcl``, on the sign-off
workload (``+test=workload``, 32,149.7 to 47,664.7 ns) at TT, with the
sign-off's extracted wires (``build/signoff/LEVEL/parasitics/TT.spef``) and
its activity (``build/signoff/LEVEL/activity/activity.tcl``). The script has
no make target yet. It ran in OpenROAD on four threads in about a minute a
level. Section 6 gives the same split for the release build's tile (run
T9) and top (run P15), made with ``make power-groups``.

1 Method
========

The sign-off's activity is neither a VCD nor a SAIF file. The sign-off runs
the workload in Verilator on the level's final netlist (the tile inside the
top's testbench, the top with each tile as its RTL), counts the toggles and the time high of every net within the window,
and writes a Tcl file that sets a toggle rate (per second) and a duty on
every pin with ``sta::set_power_pin_activity``. Its power session defines no
clock and reads only the ports' drivers and loads, and its copies of the
macro views have their clocked output arcs turned combinational. The script
does the same, because OpenSTA otherwise sets the workload's activity aside.
With the mode's SDC and the kit's SRAM view, 1,997 clock pins of the top took
the clock's own rate and 5,252 pins behind the SRAM and tile outputs were left
at zero (either of the two alone left those pins at zero), which gave
22.910 mW of Liberty power instead of 23.027 mW.

The groups are those of the sign-off. The clock tree holds every cell reached
from ``clk`` before a register or a macro (buffers, pads, clock gates),
registers are the sequential cells, and the other standard cells are logic.
Each cell is also marked by the rate at its clock input: "every cycle" at
the rate of ``clk``, "gated" below it. At the top, the sign-off adds to each
SRAM an allowance of 3 mW a ``fakeram_256x128`` and 2 mW a
``fakeram_256x64`` (specification, section 11.4) and counts each tile at its
own run's 2.098 mW. The script adds the same (``ADDED_MW``).

The script's totals agree with the sign-off's within the rounding of the
last digit, as the following table shows, so no difference is left to
explain.

=======  ===============  ==================  ===========
Level    Group            Sign-off (mW)       Script (mW)
=======  ===============  ==================  ===========
tile     clock            0.6462              0.6462
tile     sequential       0.4309              0.4309
tile     combinational    1.0205              1.0205
tile     total            2.0975              2.0975
top      clock            2.5926              2.5926
top      sequential       1.2745              1.2745
top      combinational    0.8243              0.8243
top      macro            57.1157             57.1156
top      total            61.8071             61.8071
=======  ===============  ==================  ===========

2 Tile, run T5
==============

The tile draws 2.098 mW, split as in the following table. Leakage is
0.160 mW, nearly all of it in the logic.

==================  ======  =============  =============  ==========
Group               Cells   Dynamic (mW)   Leakage (mW)   Total (mW)
==================  ======  =============  =============  ==========
clock tree          794     0.645          0.001          0.646
registers           3,024   0.430          0.001          0.431
logic               52,639  0.863          0.157          1.021
total               56,457  1.938          0.160          2.098
==================  ======  =============  =============  ==========

The lanes' arithmetic takes the logic's 1.013 mW (51,327 cells of synthesis),
and the 897 hold buffers take 6 uW. The clock goes mostly to the 349
registers that no clock gate covers (the lanes' valid, age and select
pipelines and 200 registers whose names synthesis dropped), as the
following table shows.

===========================  ======  ==========
Clocked cells                Cells   Total (mW)
===========================  ======  ==========
clock tree, every cycle      198     0.600
clock tree, gated            596     0.047
registers, every cycle       349     0.349
registers, gated             2,675   0.081
===========================  ======  ==========

In this window a tile's ``rec_in_valid`` is high in 3.1% of the cycles,
against 20% during an update phase, so the update phases fill about 15% of
the window and the free-running clock (0.949 mW, 45% of the tile) runs idle
for the rest.

3 Top, run P7
=============

The top draws 61.807 mW, split as in the following table. The eight tiles
count with 16.780 mW and the eight SRAMs with 40.335 mW, so the top's own
35,031 cells draw 4.691 mW.

==================  ======  =============  =============  ==========  ==========
Group               Cells   Dynamic (mW)   Leakage (mW)   Added (mW)  Total (mW)
==================  ======  =============  =============  ==========  ==========
clock tree          1,510   2.589          0.003                      2.593
registers           4,759   1.272          0.002                      1.275
logic               28,762  0.779          0.045                      0.824
SRAMs               8       17.304         1.031          22.000      40.335
tiles               8                                     16.780      16.780
total               35,047  21.945         1.082          38.780      61.807
==================  ======  =============  =============  ==========  ==========

Leakage at the top is 1.082 mW (1.031 mW of it in the SRAMs' views), and the
tiles' own runs hold another 1.277 mW of leakage, so the engine leaks
2.36 mW on this workload.

3.1 SRAMs
---------

Each SRAM draws 2.29 mW from its Liberty view, whatever its traffic. The
view's clock pin costs 1.345 pJ at each edge, with no condition on
``ce_in``, which gives 2.152 mW at 800 MHz. The SRAMs' clocks run every cycle
(each SRAM has a driver of its own on the register tree), while ``ce_in`` is
high in only 6.2% (row FIFO), 6.9% (state) and 9.4 to 10.0% (current) of the
cycles. The report gives (cells, then internal, switching, leakage, dynamic,
added and total power in mW)::

    SRAMs, u_state_memory, every cycle   4  8.6165  0.0561  0.5156  8.6726  12.0000  21.1882
    SRAMs, u_current_memory, every cycle 2  4.3071  0.0094  0.2578  4.3165   6.0000  10.5743
    SRAMs, u_row_fifo, every cycle       2  4.3070  0.0080  0.2578  4.3150   4.0000   8.5728

The allowance (22.000 mW in all) is a fixed figure for each instance and
does not depend on the workload.

3.2 Own cells
-------------

The top's own 4.691 mW divide as in the following table. The tree cells and
registers whose clock input runs at the rate of ``clk`` take 3.586 mW, 76%
of it.

==========================================  ======  ==========
Class                                       Cells   Total (mW)
==========================================  ======  ==========
clock tree, leaf buffers, every cycle       156     0.908
clock tree, upper buffers, every cycle      47      0.434
clock tree, repair buffers on clock nets    31      0.485
clock tree, tile feeds (drivers and pads)   28      0.158
clock tree, SRAM feeds (drivers and pads)   27      0.180
clock tree, delay buffers                   17      0.081
clock tree, dummy loads                     450     0.137
clock tree, gated buffers                   641     0.159
clock tree, clock gates and AXI gate feed   113     0.051
registers, every cycle                      1,181   1.177
registers, gated                            3,578   0.097
logic, repair and port buffers              5,515   0.503
logic, hold buffers                         3,036   0.028
logic, cells of synthesis                   20,211  0.293
==========================================  ======  ==========

Of the 1,181 registers on the free-running clock, 692 load under an
enable that synthesis built as a multiplexer ahead of a plain flop (241 in
dispatch, 130 in the spike queue, 113 in the row accumulator, 72 in the
step sequencer, 57 in collection) and draw 0.679 mW. Another 438 are plain
pipeline registers (163 in the dispatch spine, 69 in the result spine, 86 in
the row port) at 0.449 mW. The 31 repair buffers on clock nets are
``BUFx6f`` to ``BUFx16f`` SLVT cells on long clock wires: five on the trunk
from the port at (348.8, 0) um to the root buffer at x = 170 um, twelve on
five of the SRAM feeds, which run 120 to 200 um west from their drivers in
the middle of the spine, seven on six of the tile feeds, one on the AXI
gate's feed and six on the register tree.

The hold buffers (3,036 cells, 0.028 mW) sit on nets that seldom toggle,
and the 1,398 registers of the AXI register block, nearly all behind clock
gates, take 0.077 mW.

4 Causes and fixes
==================

The top's figure is set by the SRAMs' clock pins and the fixed allowance,
not by its own cells. Clock-driven power (SRAM clock pins, free-running
trees and registers) is paid in every cycle, while the update phases fill
about 15% of the workload. The fixes are given in the following table with
the saving that the workload's activity gives for each. None of them has
been built or run. F1 to F3 change the RTL after the freeze, with this
record as their reason, and each fix needs a new closure of its level.

===  ===========================================  ==================  =====================
Fix  Change                                       Level               Estimated saving
===  ===========================================  ==================  =====================
F1   gate each SRAM's clock with its chip         top, SRAM wrappers  15.9 mW (17.2 mW of
     enable through ``clock_gate``                                    clock-pin power to
                                                                      about 1.3 mW)
F2   put the 692 enable-loaded registers of the   top                 up to about 1 mW
     top behind clock gates
F3   gate the lanes' free-running registers on    tile                up to 0.8 mW a tile,
     a record in flight                                               6.4 mW in all
F4   take the SRAM feeds from a tree buffer in    top, clock stage    up to 0.18 mW
     the west region, not mid-spine
===  ===========================================  ==================  =====================

F1 scales the SRAMs' clock-pin power by their ``ce_in`` duty (2.152 mW times
each SRAM's duty, 0.593 in sum over the eight). It would put the top at about 45.9 mW on this
workload. The clock gate takes the place of each SRAM's driver in the clock
stage, and the chip enable must then meet the gate's setup. The kit's view
charges every edge, and a compiled SRAM usually gates its clock inside on
the chip enable, so the saving on silicon is smaller than in the sign-off
figure. The specification (section 10.2) already asks that register banks
loading under an enable be clocked through a gate, which F2 would
carry out for the banks that synthesis left ungated. Its bound is their
0.679 mW and a part of the 0.908 mW of leaf buffers above them. F3's bound
is the tile's free-running 0.949 mW in the 85% of the window without a
record, and F4's is the 0.177 mW of the 12 repair buffers on the SRAM feeds.

5 Not checked
=============

The figures hold for the sign-off workload only, where the engine is idle
most of the time, and glitches are not counted (the activity comes from a
run without cell delays). The SRAMs' power is what their view and the
allowance state, and the tiles' power is the tile's own run on the same
workload. No other corner was computed.


6 Runs T9 and P15, the release build
====================================

``make power-groups`` (the same script, on the sign-off runs of T9 and P15
from ``make signoff`` on ``f1fb1f0``, log of 2026-12-23) split the power of
the release build's closed levels as in the following tables. Its totals
equal the sign-off's, 2.1975 mW for the tile and 62.0421 mW for the top.

==================  ======  =============  =============  ==========  ===========
Tile group          Cells   Dynamic (mW)   Leakage (mW)   Total (mW)  T5 (mW)
==================  ======  =============  =============  ==========  ===========
clock tree          794     0.648          0.001          0.649       0.646
registers           3,024   0.439          0.001          0.440       0.431
logic               53,161  0.954          0.154          1.108       1.021
total               56,979  2.041          0.157          2.198       2.098
==================  ======  =============  =============  ==========  ===========

The tile's logic grew by 522 cells against T5, 1,354 of them hold buffers
(8 uW) where T5 had 897, and its leakage stayed at 0.157 mW. The clock
tree and the registers draw as in T5, since the tile's tree and its gating
did not change.

==================  ======  =============  =============  ==========  ==========  ===========
Top group           Cells   Dynamic (mW)   Leakage (mW)   Added (mW)  Total (mW)  P7 (mW)
==================  ======  =============  =============  ==========  ==========  ===========
clock tree          1,097   1.961          0.002                      1.963       2.593
registers           4,759   1.270          0.002                      1.272       1.275
logic               36,045  0.850          0.035                      0.885       0.824
SRAMs               8       17.311         1.031          22.000      40.342      40.335
tiles               8                                     17.580      17.580      16.780
total               49,917  21.392         1.070          39.580      62.042      61.807
==================  ======  =============  =============  ==========  ==========  ===========

The top's own cells draw 4.120 mW against P7's 4.691 mW: the clock tree
has 413 fewer cells and draws 0.630 mW less (in P15, 61 ``clkbuf_leaf``
buffers on the free-running clock draw 0.593 mW of it), while the
logic holds 9,552 hold buffers (0.040 mW) against 3,036. The tree stage and
the ECO's clock edits changed between P7 and P15; which change took the
leaf buffers off was not analysed. The tiles count
with T9's 2.198 mW each. The SRAMs' clock pins and the allowance still set
the top's figure, as in section 3.1, and the fixes of section 4 are still
not built, so the release build draws 62.04 mW where F1 alone would take
about 16 mW off.

After the Vt ECOs (runs V8 and V9) the sign-off reads 2.033 mW for the
tile (leakage 0.042 mW) and 60.689 mW for the top, whose tiles count with
V8's figure (leakage at the top 1.048 mW, SRAMs included).

