..
   ============================================================================
   top-route.rst : clock tree and routing of the top level
   ============================================================================

===========================================
Runs P5 to P7: top clock tree and routing
===========================================

The top was carried from its stitched placement through the clock tree,
routing, fill and GDS with ``make top-final``. Each run below changed one
thing that the run before it showed to be wrong. Timing is at SS unless a
corner is named, with 5% derate, 10% on the SRAMs, and 40 ps of setup and
10 ps of hold uncertainty.

1 Scan
======

The top's 4,742 scan flops form 16 chains of 296 or 297 flops. Chain i
starts at ``scan_out[i mod 2]`` of tile i/2, so that the RTL's
``scan_in[i]`` first passes the tile's chain, and ends at ``scan_out[i]``.
The pieces of a serpentine in 20 um columns are given to the chains whose
tile pin is nearest. Five chains hold flops of the AXI clock branch, and
each has one ``DLLx1`` lockup latch where it passes from the core clock to
that branch. A top chain is 1,808 or 1,809 flops long with its tile chain.
The scan shift simulation passed all 16 chains of the stitched placement,
with a stand-in of each tile's two chains, and failed on a copy with two SI
pins swapped.

Run P5 (commit ``1413682``) placed the stitched top. Its worst path was
chain 15's last flop into ``scan_out[15]`` at -94 ps, with a slew of
1,777 ps at the port: the chain ended 400 um from its port, and repair does
not check the slew at a port. Each ``scan_out`` port now gets a ``BUFx4``
beside it before repair (``flow/top/detail_place.tcl``).

2 Clock tree
============

The first tree, built by the tree builder from the port with the tiles on
its macro tree, was not usable. The tiles' pins were reached at 514 ps and
the registers at 930 ps, behind eleven delay buffers that balanced them
against the tiles' insertion delay, and the AXI clock gate sat behind some
30 more, which put the AXI registers at 2.9 to 3.3 ns. Setup was -847 ps.
The same tree came out with SS alone loaded, so the corners were not the
cause. The following table gives the trials that led to the stage as it now
stands, each on the placement of P5.

=====  ==============================================  ===============  ===============  ===============
Trial  Change                                          Core registers   AXI registers    Tile pins
=====  ==============================================  ===============  ===============  ===============
1      stock tree, tiles and SRAMs on it               930 ps           2.9 to 3.3 ns    514 ps
2      tiles and SRAMs off the tree                    499 to 749 ps    2.2 to 2.5 ns    -
3      as 2, AXI gate pads removed, tiles on tree      598 ps (mean)    -                386 to 478 ps
       nodes chosen by an estimate
4      as 3, tiles on the trunk with drivers and       616 ps (mean)    -                324 to 355 ps
       pads, arrivals measured
=====  ==============================================  ===============  ===============  ===============

The delay buffers ahead of the AXI gate come from the latency balancer,
which finds no timing path through the gate (CTS-0179) and pads its input
to the register tree's depth. They are removed after the tree is built, so
that the gate hangs on its leaf like the other clock gates. In trial 3 each
tile was hung on the tree buffer whose arrival plus an estimate of its wire
came nearest its target, and landed 60 to 150 ps late, since the extra load
slowed the tree buffer and its wire was longer than estimated. In trial 4
each tile has a ``BUFx12`` of its own on the trunk, its arrival is measured
after the clock nets are repaired, and an early pin gets ``BUFx4`` pads
(about 30 ps each). The tree below the trunk would be delayed if a tile
were late; in trial 4 none was (the latest was 34.5 ps early). SRAMs are fed
the same way from the register tree buffer nearest below the registers'
mean, and landed 6 to 31 ps after it.

3 Hold and the two corners
==========================

The stage first repaired setup and hold with SS and FF loaded in one
session. It found 2,325 endpoints under the hold margin, inserted 8,879
hold buffers and stopped at the buffer limit (RSZ-0060). The worst, at FF,
was an AXI register at -291.7 ps: with both corners loaded, the AXI clock
takes the slow corner's latency up to its gate at the fast corner too, so
the session saw hold misses that no single corner has. The tree stage now
loads SS alone and repairs setup and hold there, a stage of its own
(``flow/top/hold.tcl``) loads FF alone and repairs hold, and the
global-route stage repairs at SS alone.

4 Constraints
=============

Two constraints of the top were wrong once the clocks were propagated.
The reset ports' input delay counted from the registers' mean arrival,
while their one-cycle bound ignores clock latency, so the bound shrank by
the tree's insertion delay (-425 ps). It now counts from the clock's
source. The scan ports had 625 ps budgets in the functional mode, where they
carry nothing, and ``scan_in[12]`` crossed the die to tile 6 (-92 ps). They
now keep their paths with the whole cycle inside the block. The lockup
latch into an AXI register has half a cycle in the functional mode, from
the latch opening on the falling edge to the AXI clock's rise, and one
latch sat 450 ps of wire from its flop (-239 ps). Each latch is now placed
beside the flop that it feeds.
