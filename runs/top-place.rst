..
   ============================================================================
   top-place.rst : placement of the top level at 800 MHz
   ============================================================================

========================
Runs P1 to P4: top level
========================

The top was carried through synthesis (tiles and SRAMs as black boxes),
floorplan, power grid, scan swap and placement with ``make top-place``, on the
tile's SS view from its own placement. Timing is at SS with ideal clocks, 5%
derate early and late, 10% on the SRAMs, whose view is typical only, and
40 ps setup uncertainty. The SRAM figures are therefore estimates.

1 Floorplan
===========

The outline follows from the instance area as the following table shows. The
tile is 92.45 x 119.07 um (run T1), larger than the plan's 63 x 81 um, so the
whole top grew with it.

==============================  ============================================
Quantity                        Value
==============================  ============================================
Tiles                           8 x 92.45 x 119.07 = 88,060 um2
SRAMs                           6 x 1,404.5 + 2 x 702.2 = 9,831 um2
Standard cells                  about 3,390 um2 (27,202 cells)
Core at 52% and 1.6:1           559.87 x 349.92 um
Die, 2.16 um margin             564.19 x 354.24 um
West to east                    150.08 um west region, 399.79 um tile array,
                                10 um east strip
South to north                  35.89 um margin, tile row, 40 um spine, tile
                                row, 35.89 um margin
Tile channels                   9.94 to 10.37 um (limit 12 um)
==============================  ============================================

The core height is a multiple of the 2.16 um row pair and the width of the
0.432 um step on which sites and M4 tracks repeat. Column c of the array holds
tiles 2c (north, R0) and 2c + 1 (south, MX), so that consecutive records go to
the two mirrored tiles of one column, and each tile is one register away from
the dispatch and result banks in the spine. The state SRAMs hang under the
spine and the row FIFO and current SRAMs stand on it, all R0 or MY, with
soft blockages keeping their 14 um pin channels free for hold buffers.

2 Placement
===========

The results of the three runs are given in the following table.

=====  ===========================  ==========  ============  =====  =============
Run    Change                       WNS         TNS           Fails  Vt R/L/SL
=====  ===========================  ==========  ============  =====  =============
P1     first run, RTL of c2307cb    -185.0 ps   -20,822 ps    203    78.9/13.0/8.1
P2     spike port skid register     -7.4 ps     -25.1 ps      8      79.3/14.8/5.9
P3     scan_en, test_mode buffered  -7.4 ps     -36.3 ps      14     78.9/15.3/5.8
P4     tile of T3, commit deabf6a   -1.7 ps     -1.7 ps       1      79.6/14.7/5.8
=====  ===========================  ==========  ============  =====  =============

P1 failed from ``spike_ready``, which has 625 ps of outside delay, through
the spike queue's pop and entry select to ``spike_data``::

    Startpoint: spike_ready (input port clocked by clk)
    Endpoint: u_spike_queue.spike_data[12]$_DFFE_PP_
      625.0  625.0 ^ input external delay
     ...
     1292.6 v rebuffer11023/Y (BUFx12f_ASAP7_75t_SL)
     1353.0 ^ u_spike_queue.spike_data[12]$_DFFE_PP_/D
     -185.0   slack (VIOLATED)

The placer keeps collection and the queue near the state SRAMs in the west,
so ``spike_ready`` crossed the die through 300 ps of wire buffers. A region
for collection and the queue at the east end made global placement diverge
(GPL-0302, then GPL-0305), so the fix went into the RTL (commit ``0293dc9``):
a skid register beside the output register takes a word while the output is
held, and the queue looks only at the registered skid state. In P2 the
output registers sit at the east edge and the failures left are on the result
path from the south-west tile ``u_tile1`` through ``u_result_merge`` to the
result spine bank, 7.4 ps at worst, within the 62 ps (5% of the period)
allowed at this stage.

P3 (commit ``7d7276b``) releases ``scan_en`` and ``test_mode`` during
electrical repair. In P2 the enable of every scan flop was one unbuffered
net, because the functional constraints hold it at 0 and ``repair_design``
skips a constant net (908 ns of slew). The buffers cost 6 more failing
endpoints of a few ps on the same two paths, and 5 slew failures of up to
160 ps are left on long wire buffers. P3 holds 31,139 cells and a
utilization of 52.4%.

.. image:: img/neuron_engine_place.png
   :width: 600px

3 Not checked
=============

P4 repeats P3 on the tile of run T3, whose die is 0.27 um shorter, so the
top's core becomes 556.416 x 347.760 um (die 560.736 x 352.080 um, 52.3% at
the floorplan, 53.0% placed) with a west region of 146.62 um and north and
south margins of 35.08 um. One endpoint fails, by 1.7 ps, from the skid
register to the step number in the spike queue, and 7 slew failures of up
to 317 ps are left on long wire buffers. The picture above is of P4.

Hold (51 ps of slack before any repair, ideal clocks), the clock tree,
routing, IR drop and the scan chains were not run. The floorplan check (``flow/check_floorplan.py``) fails
one item: 8 of the 232 mid-spine registers (14 in P4) leave the spine region when the
detailed placer legalizes them, because the region guides global placement
only (detailed placement stalled with it). The register block is left to the
placer and does not lie along the south edge as the plan draws it.
