..
   ============================================================================
   integration.rst : what the chip needs from the neuron update engine
   ============================================================================

===================================
Neuron update engine: integration
===================================

``neuron_engine`` is a hard block of 560.736 x 352.080 um on the ASAP7 PDK,
built for 800 MHz at SS (0.63 V, 100 C). It holds eight hardened
``neuron_tile`` partitions, eight SRAM macros and 36,562 standard cells of
its own (run P16; fill, decap and taps left out). This document gives what the chip needs to place, clock, reset,
test, supply and time it. Ports and registers are defined in the interface
document (*Neuron update engine: interface*) and the function in the
specification (*Neuron update engine: specification*). Figures that come
from a build name their run (P7 to P16 for the top, T5 to T10 for the
tile, V4 to V11 for the Vt ECOs), whose records are in the run table. The
build of the top's second RTL signs off both levels: the tile in runs T10
and V10 (its Vt ECO), the top in runs P16 and V11. The hand-off views come
from the Vt ECO databases of V10 and V11 (run H3). Section 10 lists what is open.


1 Block
=======

1.1 Outline and layers
----------------------

The outline and the layers of the block are given in the following table.

=======================  ==================================================
Quantity                 Value
=======================  ==================================================
Die                      560.736 x 352.080 um
Core                     556.416 x 347.760 um, 2.16 um inside the die
Signal routing           M2 to M7 (M1 for cell pins and rails only)
Clock routing            M4 to M7
Supply grid              M1 and M2 rails, M5 to M7 straps, M8 and M9 straps
Supply pins              M9 straps of VDD and VSS (section 6)
Signal pins              M4 on the west and east edges, M5 on the south edge
Obstructions             M1 to M9 over the block in its abstract
=======================  ==================================================

Nothing of the chip may be routed over the block below the Pad layer.

1.2 Pins
--------

The pins below were generated from the abstract (``write_abstract_lef``) of
run P16's final database (``make doc-pins``); they have kept their places
since run P7. Every signal pin but ``clk`` is 0.024 um wide, the
minimum of its layer, and 0.084 um deep at the die edge, on a track of its
layer. ``clk`` is 0.048 um wide and 0.5 um deep. The north edge holds no
pin. Row and spike ports enter at the ends of the spine, between the two tile
rows, and the AXI ports, the reset and test ports and the clock lie on the
south edge.

.. include:: pins_neuron_engine.rst


2 Clocks
========

2.1 Core clock
--------------

The block has one clock port, ``clk``, and makes the AXI clock from it. The
clocks are given in the following table.

=============  ======================================  ==========  ===========
Clock          Source                                  func        shift
=============  ======================================  ==========  ===========
``clk``        port ``clk``                            1.25 ns     10 ns
``axi_clk``    clock gate of ``u_clock_divider`` on    2.5 ns      runs on
               ``clk``                                             ``clk``
=============  ======================================  ==========  ===========

Every mode is timed with 40 ps of setup and 10 ps of hold uncertainty and a
derate of 5% early and late (10% on the SRAMs). The constraints take a
``BUFx2_ASAP7_75t_R`` as the driver of ``clk``. The clock enters on M5 at
x = 348.828 um of the south edge, under the channel between the second and
third tile columns, and rises to the trunk in the spine. In the sign-off
of run P16, with the ``BUFx2`` driver at the pin, the registers of ``clk``
are clocked 688.6 ps after the pin at SS on average, and no port register
more than 40.7 ps from that mean, and those of ``axi_clk`` 765.5 ps
(44.0 ps). The hand-off's clock files (run H3, an ideal edge at the pin,
every register) give the arrivals of the following table, in ps.

=======  ==========  =============
Corner   ``clk``     ``axi_clk``
=======  ==========  =============
SS       672.3       749.2
TT       502.3       566.8
FF       406.6       458.8
=======  ==========  =============

The chip's registers that face the block must be clocked at about that
arrival, since every port budget counts from it (section 5).

2.2 AXI clock and ``axi_phase``
-------------------------------

``axi_clk`` is not a port. A divider register enables the clock gate in
every second cycle, so ``axi_clk`` rises at ``clk`` edges 1 and 5 and falls
at edge 2 (high for 625 ps). The chip's AXI master runs on ``clk`` and
takes the phase from ``axi_phase``, the divider register's output, which is
1 in the ``clk`` cycle that ends on a rising edge of ``axi_clk``. The master
samples the block's AXI outputs and launches its own AXI inputs only at
those edges (interface, section 1.3).

The divider runs through a reset of either domain alone. While both reset
ports are asserted it holds the gate open, so ``axi_clk`` runs at the rate
of ``clk`` and ``axi_phase`` stays at 1. In the shift mode ``scan_en`` holds
the gate open.


3 Resets
========

``rst_n`` resets the core and ``axi_rst_n`` the register block. Both are
active low and asserted asynchronously. Each passes a two-stage synchroniser
and two plain registers in its own domain, so the domain enters reset on the
second edge of its clock after the port falls and leaves it on the fourth
(or fifth) edge after the port rises. The ports are bounded at 1.25 ns to
the synchronisers and have no hold relation to the clocks. In
``test_mode`` they bypass the synchronisers and act directly.

At power-up the chip is expected to go through the steps of the following
table.

====  ===================================================================
Step  Action
====  ===================================================================
1     ``clk`` runs, and ``scan_en`` and ``test_mode`` are 0
2     ``rst_n`` and ``axi_rst_n`` are low for at least 12 ``clk`` cycles,
      the shortest reset that the testbench applies
3     ``rst_n`` and ``axi_rst_n`` are released, in either order
4     the register block leaves reset, and its ready outputs rise at the
      fifth ``axi_clk`` edge after the release (interface, section 8)
5     the core leaves reset, clears both current memories (256 cycles) and
      loads zero coefficient sets and the lane seeds into every tile.
      Ticks are taken from the edge at which STATUS.CORE_RESET falls, and
      ``row_ready`` rises one edge later (interface, section 8)
6     the host writes the staging sets and SEED and sends APPLY and
      RESEED. The loads run before the next phase starts
====  ===================================================================

A reset of one domain alone leaves the other running (specification,
section 10.4, and interface, section 8). Each reset port is held low for at
least 4 ``clk`` cycles, as interface section 8 requires.


4 Modes and test
================

4.1 Modes
---------

The block has the two modes of the following table. ``test_mode`` is held
constant in each mode.

=========  ===========  =============  ==========  ===============================
Mode       ``scan_en``  ``test_mode``  ``clk``     Other ports
=========  ===========  =============  ==========  ===============================
func       0            0              1.25 ns     as in the interface
shift      1            1              10 ns       every port budgeted at 2.5 ns
=========  ===========  =============  ==========  ===============================

In the shift mode ``scan_en`` is the test enable of every clock gate, and
``test_mode`` bypasses the reset synchronisers. The registers of the
synchronisers are plain flops and lie in no chain.

4.2 Scan chains
---------------

The block has 16 chains. Chain i enters at ``scan_in[i]``, passes chain
i mod 2 of tile i/2 (1,512 flops) and then 296 or 297 of the top's own scan
flops, and leaves at ``scan_out[i]``. The kit's scan flop ``SDFHx1`` has
only an inverting output, so a bit leaves a chain of odd length inverted.
Where a chain passes from the core clock to the AXI clock branch, a ``DLLx1``
lockup latch sits between the two. The chains of run P16 (stitched on
T10) are given in the following table, generated
from the two levels' chain reports (``make doc-chains``). Shift takes 1,809
``clk`` cycles to fill every chain.

.. include:: chains_neuron_engine.rst

The chains are stitched by location after placement, so their order and the
split between chains change with every build. The chain report of the build
(``scan_chains.txt`` of each level) is the reference for pattern generation.


5 Port budgets
==============

The budgets of the following table are the external part of the clock
period, measured from the mean clock arrival at the block's port registers
(section 2.1). The minimum external delay is 0 on every port. Every input is
taken as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded with
5 fF.

=================  =====  ============  ============  =============
Ports              Mode   Clock         Input         Output
=================  =====  ============  ============  =============
``row_*``          func   ``clk``       500 ps        500 ps
``step_tick``      func   ``clk``       500 ps
``spike_*``        func   ``clk``       625 ps        625 ps
``s_axi_*``        func   ``axi_clk``   1,100 ps      1,100 ps
``axi_phase``      func   ``clk``                     625 ps
``scan_*``         func   ``clk``       100 ps        100 ps
every port         shift  ``clk``       2,500 ps      2,500 ps
=================  =====  ============  ============  =============

In the functional mode the scan ports carry nothing, yet a chain still joins
them to flops across the die, so they keep their paths with all but 100 ps
of the cycle inside the block. ``rst_n`` and ``axi_rst_n`` have no budget
and are bounded as in section 3.

The port paths are the last to close at the top. In the shift mode every
clocked port is timed against the core registers' mean clock arrival, and
the register block's clock, behind the divider's gate, arrives later than
theirs, so the AXI inputs' hold is tight there. The first sign-off of run
P15 missed shift-mode hold by up to 23.6 ps at SS on ``s_axi_wdata``
ports (15 endpoints; 3 at TT, and 24 row and AXI ports at FF by up to
1.8 ps), and the top's ECO buffers those paths from the sign-off's own
list of endpoints (record *Release build from an empty build folder (runs
T9 and P15)*, section 3.1). Run P16 signs off with +34.9 ps of hold at SS
and +14.0 ps at FF in both modes, counted with the minimum external delay
of 0.


6 Supply and IR drop
====================

The supply pins are the vertical M9 straps of section 1.2, 26 of VDD and 26
of VSS, 1.6 um wide, at a pitch of 21.6 um for each net with VSS 2.4 um west
of VDD. Below them, horizontal M8 straps at the same pitch join the M7
straps that cross the whole core at 10.8 um. The tiles' own M6 straps join
the M7 straps, and the SRAMs are reached through M5 and M6 straps over them.

The chip's grid must reach every M9 strap of both nets. The block's drop is
analysed with each strap held at the supply, so its figures hold only when
every strap is fed. The abstract obstructs M9 over the block, so the chip's
grid reaches the straps from the Pad layer through V9, or continues them at
their ends, 2.151 um inside the south and north edges.

The static drop allowed per rail is 3% of the supply, of which the block
takes the shares of the following table. The drop of the chip's own grid,
from its bumps to the block's M9 straps, comes on top of them.

=========  ==========  ===========================  ===========================
Level      Share       VDD measured                 VSS measured
=========  ==========  ===========================  ===========================
top        2%          1.02% (7.17 mV), run P16     0.88% (6.15 mV), run P16
tile       1%          0.147% (1.03 mV), run T10    0.135% (0.95 mV), run T10
=========  ==========  ===========================  ===========================

The drops are static, at TT (0.70 V) and the sign-off workload's power. The
shares of the two levels add. The top's worst points lie at the clock pads
of the row FIFO's SRAMs on the west side, (20.5, 281.1) um for VDD and
(58.7, 195.5) um for VSS in run P16, and the tile's at its register clock
buffer near (59.2, 85.1) um. Run P7's VSS drop of 5.7% came from two spine
rails with no via to any strap, fixed in P8's grid, which P16 keeps.


7 Power
=======

On the sign-off workload at TT the block draws 62.30 mW (run P16, with T10
in every tile). Release 1.0's 62.04 mW (run P15, with T9) split as in the
following table. The run record *Runs
T5, P7, T9 and P15: power by group* gives the cause of each part.

=============================================  ==========
Part                                           Power (mW)
=============================================  ==========
eight SRAMs, from their Liberty view           18.34
eight SRAMs, allowance of 3 and 2 mW each      22.00
eight tiles, 2.198 mW each (run T9)            17.58
clock tree of the top                          1.96
registers of the top                           1.27
logic of the top                               0.89
=============================================  ==========

The sign-off reads a leakage of 1.082 mW in the top, SRAMs included (run
P16), and 0.156 mW in each tile (run T10). After the Vt ECOs, whose
databases the hand-off gives, the sign-off reads 60.94 mW (runs V11 and
V10: 2.033 mW a tile, leakage 1.0486 mW in the top and 0.0426 mW in each
tile). The SRAMs' share is an estimate (section 8), and
the workload keeps the engine busy in only about 15% of its cycles. The
SRAMs' clock pins draw in every cycle; gating each SRAM's clock with its
chip enable would save about 16 mW on this workload, and is not built
(section 10).


8 SRAMs
=======

The eight SRAMs are the kit's ``fakeram_256x128`` (six) and
``fakeram_256x64`` (two). The kit gives them one Liberty view, at 0.70 V and
25 C, which serves every corner. Their timing at SS and FF is therefore an
estimate, made from that view with a 10% derate early and late, and every
SS or FF figure on a path that starts or ends at an SRAM is an estimate as
well. Their view charges 1.345 pJ at each clock edge whatever the chip
enable, and the specification's allowance of 3 mW a ``fakeram_256x128`` and
2 mW a ``fakeram_256x64`` is added to it, so the block's power and IR drop
are estimates too. The block's GDS holds the SRAMs as empty cells, so the
chip must merge the layouts of the real macros of the same size and pins
(16.72 x 84 um and 16.72 x 42 um, signal pins on M4 of one edge, supply on
M4).


9 Views
=======

``make handoff`` writes the views of each level to a folder of its own
(``build/handoff/neuron_engine`` and ``build/handoff/neuron_tile``), with a
manifest that names each file, the database that it came from and the
commit. The views are listed in the following table, with LEVEL for the
level's name and CORNER for SS, TT or FF.

==========================  ==================================================
File                        Content
==========================  ==================================================
``LEVEL.gds``               layout, each tile as its own GDS, the SRAMs empty
``LEVEL.lef``               abstract (pins, obstructions, outline)
``LEVEL_CORNER.lib``        timing model of the func mode, each corner
                            written in a session of its own from an SDC
                            without driving cells or port delays
``LEVEL_CORNER.clocks``     mean arrival of each clock at the registers
``LEVEL.v``                 netlist, scan stitched, without fill, decap and
                            taps
``LEVEL_CORNER.spef``       extracted wires
``LEVEL.func.sdc``,         constraints of the two modes
``LEVEL.shift.sdc``
``LEVEL.vtmix.txt``         standard cells by threshold flavour
``LEVEL_func_CORNER.``      port slacks of the level's own timing as
``slacks``                  signed off (SS and FF)
``LEVEL_func_CORNER.``      the same without derates, against which the
``nominal.slacks``          views are checked
``MANIFEST.json``           files, source database and commit
==========================  ==================================================

Each input pin of a ``LEVEL_CORNER.lib`` view carries a ``max_transition``
of the cell library's limit (320 ps at every corner), written by
``flow/view_limits.tcl``: each input drives a standard cell's input, a
buffer beside the pin wherever its loads are not all buffers, and the
level was timed and signed off for no more than that limit there. The
chip must keep the slew at every input pin within it. The tile's views
have carried this limit since run T8; in earlier runs they had none, and
P13's top delivered up to 1,652.9 ps at SS to the tiles' ``param_data``
pins, judged by neither the flow nor sign-off.

The shift mode has no timing model. The kit's clock gates carry a condition
on their falling output arc that disables it under the shift mode's case
analysis, so a shift view of the tile would have no path from ``scan_in``
or to ``rec_out_data``. The shift mode
is timed from the netlists and SPEF with its SDC. The kit has one
extraction rule set, so the three SPEF files of a level hold the same
parasitics. The closed top of run P16 has 7.7% SLVT and 80.5% RVT of its
36,562 standard cells, and its Vt ECO (run V11) 1.7% and 95.5%; the closed
tile of run T10 has 25.0% SLVT and 72.8% RVT of 56,957, and its Vt ECO (run
V10) 4.5% and 86.7% (fill, decap and taps left out).

The corners are those of the following table.

=======  ======  ===========  ===========================================
Corner   Supply  Temperature  Used for
=======  ======  ===========  ===========================================
SS       0.63 V  100 C        setup and hold
TT       0.70 V  25 C         power, IR drop, setup and hold
FF       0.77 V  0 C          setup and hold
=======  ======  ===========  ===========================================

A Liberty view leaves out the paths inside the block, and its port
constraints hold for one input slew only. In run P14 the tile's view read
one path 9.3 ps better than a flat run, and on the first ECO database of
run P15 one tile input path read -1.2 ps flat against +66.8 ps through the
view, behind 232.8 ps of slew at the tile's pin; the top's ECO now buffers
such inputs. Flat timing of P16 with T10 in every tile (``make
flat-timing``) passes in both modes: +17.0 ps of setup at SS and +13.7 ps
of hold at FF in the functional mode, +137.6 ps and +14.0 ps in the shift
mode. The chip's sign-off should still time the block
flat, from the netlists and SPEF of both levels.


10 Open items
=============

The items of the following table are open; those given by a key stand in
the project's list of open items under it. Each can change a figure above.

========================  ========================================================
Key                       Open item
========================  ========================================================
bench_seconds             The nine bench runs take 58 to 78 s against the 40 s
                          that the sign-off advises.
mutant_survivors          Five of the tile's and two of the top's mutants
                          survive; six are equivalent over every input the
                          exp/log unit can receive, and one changes results only
                          at record spacings that the lane's schedule never
                          allows.
(no key)                  Power: the fixes of the power record (SRAM clocks
                          gated by their chip enables, about 16 mW on the
                          workload; gates on the top's and the lanes'
                          free-running registers) are not built.
(no key)                  No shift-mode timing view is written (section 9),
                          and no view carries the 5% derates.
(no key)                  The SRAMs have a typical view only (section 8), so
                          their SS and FF timing, their power and the IR drop
                          are estimates.
(no key)                  The top's gate simulation holds a lane's schedule
                          assertion off until the first core reset is
                          released; in the RTL it is live from the start.
========================  ========================================================
