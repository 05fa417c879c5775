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

5 Run P6 and P7
===============

Run P6 (commit ``ed92c62`` with the stages of the next commit) built the
tree as in trial 4 and repaired hold at SS and FF in sessions of their own.
Setup at SS after the tree was -154.6 ps, and the global route before repair
-339.5 ps, on paths from the AXI registers into the core. The AXI registers
were clocked 250 ps after the core's: the stage had removed the latency
balancer's pads ahead of the AXI gate, and some of them also fed other clock
gates, whose branches then led the registers by 140 ps, while the gate's own
``ICGx1`` drove the whole AXI tree (279 ps slew, 158 ps delay). Hold repair
answered the skew with chains of up to 12 hold buffers on those paths.

Run P7 was built on the frozen RTL of ``ed92c62`` with the stages of ``e1b82da``,
except that the functional budget of the scan ports was still 0 ps (commit
``c2c3f4e`` made it 100 ps for ``signoff``'s SDC check). It keeps every shared pad, removes only the pads left
without a load once the AXI gate is taken off them, sizes the gate to
``ICGx4`` and hangs it on the trunk like a tile, leading the core registers
by the depth of its own tree. The following table gives its clock.

==============================  ==========================================
Quantity                        Value at SS
==============================  ==========================================
Core registers, mean            646.0 ps (515.1 to 794.0 ps)
AXI registers, mean             642.1 ps
Tile clock pins                 351 to 384 ps, targets 381 ps (insertion
                                of the tile's view 266.6 ps)
SRAM clock pins                 643 to 682 ps, target 646 ps
Pads removed ahead of the gate  19 (left without a load)
==============================  ==========================================

Setup and hold were then as given in the following table.

================================  ==========  ===========  ==========  ======
Stage                             SS setup    SS TNS       Violations  Cells
================================  ==========  ===========  ==========  ======
Placement (ideal clocks)          -12.0 ps    -148.2 ps    25          30,491
Tree built, before repair         -168.5 ps   -4,398.9 ps  44          -
Tree, SS repair                   -154.6 ps   -5,931.2 ps  88          33,078
Global route, before repair       -503.8 ps   -94,342 ps   639         -
Global route, after repair        +5.4 ps     0            0           35,020
================================  ==========  ===========  ==========  ======

Hold repair added 3,080 buffers in all: 1,187 at SS (both modes) and 1,893 at
FF. Most of them sit on the SRAMs' inputs, whose Liberty asks for about
50 ps of hold, and on the scan paths of the shift mode. The global route
used 668,364 um of wire; it needed extra iterations to remove overflow and
ended without any.

6 Routing and sign-off of P7
============================

Detailed routing on eight threads ended with no violation after seven
iterations in 94 minutes, most of it with the machine shared::

    [INFO DRT-0199]   Number of violations = 9854.
    [INFO DRT-0199]   Number of violations = 1130.
    [INFO DRT-0199]   Number of violations = 809.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The routed top holds 35,031 standard cells (80.9% RVT, 7.7% SLVT) at 53.0%
of the core. Fill and the stream-out followed; the GDS takes the tile's own
GDS for each tile and leaves the two SRAM cells empty, as black boxes.

.. image:: img/neuron_engine_gds.png
   :width: 640px

The picture shows M4 to M7 of the top's GDS with the tiles' own wiring.

A full ``signoff run signoff/neuron_engine.toml --record`` on this layout
(build folder ``build/signoff/neuron_engine``) gave the misses in the
following table, each with its row in ``signoff/pending``.

================  =============================================================
Check             Miss
================  =============================================================
slack             setup -10.6 ps at SS on one endpoint (``u_tile1/rec_out_valid``
                  to ``u_result_spine.data_out[62]``); hold -15.1, -18.7 and
                  -17.8 ps in the functional mode at SS, TT and FF (3, 40 and 98
                  endpoints, from ``row_valid`` and the AXI ports), -31.5, -27.7
                  and -28.3 ps in the shift mode (23, 28 and 87 endpoints)
electrical        54 slew failures at SS, the worst 469 ps against 320 ps, and
                  one capacitance failure of 94.4 fF against 92.16 fF, on long
                  buffered nets
clocks            clock slew at TT of up to 66.7 ps against 60 ps on 18 AXI
                  staging registers behind their ``ICGx1`` slot gates
ir                5.7% static drop on VSS against 2% (39.9 mV at 288.8,
                  155.5 um, in the spine west of the tiles); VDD passes
gatesim           every run stops on the lane's schedule assertion in a tile
                  simulated as RTL from a random start, before the core reset
                  has reached the lane
structure         address bits 1:0 unread and bit 0 of the responses constant,
                  as the interface specifies; now listed under ``[[allow]]``
crossings         the two reset synchronisers had no ``[[crossing]]`` entry;
                  now listed
================  =============================================================

A run of ``structure`` and ``crossings`` alone with the entries added since
passes both. The run ended::

    SIGNOFF FAIL neuron_engine (not signed off): 22 passed; failed: gatesim,
    structure, crossings, ir, slack, clocks, electrical

DRC (411 of the die's 2,052 windows, the two SRAMs taken as their LEF pins,
61 minutes), LVS, routing, grid, equivalence, the RTL check, macros,
placement, power (61.8 mW on the workload, each tile at its own run's
2.1 mW and the SRAMs at what their Liberty gives), the SDC and constraint
checks, bench, coverage, mutants and levels passed. The main figures are in
``runs/signoff.csv``.

The routed flow's own two-corner report had shown hold of -59.4 ps at SS and
-123.8 ps at FF; with one corner loaded at a time, ``signoff`` finds at most
-31.5 ps. Both the remaining hold misses and the slew failures are the kind
that an ECO on the routed database mends (the tile's ECO stage did the same
for its ports); it was not run on the top in this pass.

7 Project checks on P7
======================

The scan shift simulation passed all 16 chains of the final top (1,808 or
1,809 flops each with the tile stand-ins, 1,937 cycles, 55 s). The Vt mix
is 7.7% SLVT and 80.9% RVT. The floorplan check passed utilization (53.0%),
outline, pin sides, macro orientation, channels (9.94 to 10.37 um), keep-outs,
layers, scan flops (with 5 lockup latches) and chains (4,742 of 4,742 flops
traced from their ``scan_out`` ports), and failed the spine region (14 of 232
mid-spine registers outside it).

Flat timing in OpenSTA (``make flat-timing``: both final netlists, the top's
SPEF and each tile's SPEF by instance, 11.5 minutes) gave setup of -29.8 ps
at SS on one path, the same path as the top's own run but 19 ps worse than
through the tile's view, and hold of -15.5 ps at FF on 53 endpoints
(-242 ps in all), among the AXI staging registers.
