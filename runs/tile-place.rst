..
   ============================================================================
   tile-place.rst : placement of the tile at 800 MHz
   ============================================================================

===========================
Run T1: tile placement
===========================

The tile was carried through floorplan, power grid, scan swap and placement
with ``make tile-views`` on commit ``508516c``, four threads. Timing is at SS
with ideal clocks, 5% derate early and late, 40 ps setup uncertainty and wire
parasitics estimated from M2 and M3 (M5 for clocks).

1 Floorplan
===========

The outline follows from the synthesized netlist as the following table
shows.

==============================  ======================================
Quantity                        Value
==============================  ======================================
Cell area                       5,853.5 um2 (54,287 instances)
Core area at 58%                10,092.2 um2
Core at 1.3:1, on the grid      88.128 x 114.750 um (aspect 1.302)
Die, 2.16 um margin each side   92.448 x 119.070 um
Utilization at the start        57.9%
==============================  ======================================

Every port lies on the edge that the interface gives it, and all 3,024
``DFFHQNx1`` were swapped for ``SDFHx1`` (``reports/scan_swap.txt``); the 72
clock gates stay as they are.

2 Placement
===========

The slack after each stage is given in the following table.

================================  ========  ========  ===========  ======
Stage                             WNS       TNS       SLVT share   Cells
================================  ========  ========  ===========  ======
Global placement                  +71.4 ps  0         33.8%        54,287
Repair design                     +71.4 ps  0         33.8%
Detailed placement                +68.5 ps  0         33.8%
Setup repair and SLVT recovery    +43.8 ps  0         25.9%        54,377
================================  ========  ========  ===========  ======

The last stage swaps the SLVT cells with the most slack to RVT until a quarter
of the cells are SLVT, then repairs setup with a 40 ps margin. The Vt mix
after it is 71.2% RVT, 2.9% LVT and 25.9% SLVT, inside the mix that the
specification asks of every level. Utilization after placement is 60.8%.
The worst path runs inside lane 1's exp/log unit, from the digit registers
through the candidate adders to ``u_explog.z_q``::

    stage 4_place, corner SS
    wns                43.8 ps
    tns                 0.0 ps
    violations            0

.. image:: img/neuron_tile_place.png
   :width: 320px

In the picture the parameter store (orange) sits on the west edge beside its
pins and the two lanes (green and purple) share the middle. An earlier run (T0), on the RTL before the adder
rewrite, fenced the two lanes side by side and the parameter store along the
north edge, as the plan draws them: legalization failed at
the default displacement (DPL-0017), and with a larger displacement the wire
length rose by 114%. The fences were dropped, since timing closes without
them.

Run T2 (commit ``7d7276b``) repeats T1 with ``scan_en`` and ``test_mode``
released during electrical repair, so that the scan enable gets a buffer
tree (3,000 slew failures before). Its timing is the same, +43.8 ps, with
54,618 cells, 71.2% RVT and 25.9% SLVT, and 61.5% utilization; 19 slew
failures of up to 37 ps are left.

Run T3 (commit ``deabf6a``) repeats T2 after the RTL change that lets Icarus
build the tile (packed carry-save pairs, the lane's parameter copy in a
loop). Synthesis gives 54,425 cells and the floorplan a core of
88.128 x 114.480 um and a die of 92.448 x 118.800 um at 58.0%. Placed WNS is
+42.8 ps with TNS 0, on 54,740 cells (72.2% RVT, 2.1% LVT, 25.7% SLVT) at
61.5% utilization, and 15 slew failures of up to 30 ps are left. The picture
above is of T3.

3 Not checked
=============

Hold, the clock tree, routing, IR drop and the scan chains (not stitched yet)
were not run. The input registers sit 20 to 60 um from their pins, so the
input pins show up to about 16 fF in the tile's timing views.
