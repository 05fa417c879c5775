..
   ============================================================================
   tile-synthesis.rst : first synthesis of the tile and the lane count
   ============================================================================

================================
Run S1: tile synthesis and lanes
================================

The tile was synthesized with ``make synth-tile`` (``flow/synth.tcl``: Yosys
with ``read_slang``, flat, ABC mapped for delay at 1,250 ps, RVT, LVT and SLVT
Liberty at SS, ``DFFHQx4`` barred). The first count decides ``LANES``, which is
2 or 3 and must bring the tile nearest 22,000 cells.

1 Cell count
============

The counts of the runs are given in the following table. The slack is
OpenSTA's at SS with ideal clocks and no wires (``constraints/neuron_tile.func.sdc``).

================  =======  =============================  ========  ==================
RTL commit        Cells    RVT / LVT / SLVT               WNS       Note
================  =======  =============================  ========  ==================
``f9e9ec3``       53,294   64.3% / 2.8% / 32.9%           +395 ps   all three Vts
``f9e9ec3``       53,653   75.6% / 24.4% / 0%             +254 ps   RVT and LVT only
``f9e9ec3``       53,629   100% / 0% / 0%                 -41 ps    RVT only
``508516c``       54,287   63.3% / 2.9% / 33.8%           not kept  all three Vts
================  =======  =============================  ========  ==================

Two lanes give about 54,000 cells, against the plan's 22,000; the exp/log unit
alone is about 12,000 of a lane's 21,000, because its nine two-digit
candidates are built in parallel. Three lanes would give about 80,000, so two
is nearer the planned size, and ``LANES`` stays 2. The top's issue, collection
and spike word stay as planned for two lanes.

The RVT-and-LVT run shows that the tile needs no SLVT cell at synthesis: it
closes with 24% LVT and 76% RVT. The mapper still picks a third of the cells
in SLVT when it may, which placement then partly recovers (run T1).

2 Recipe not adopted
====================

A scratch recipe that ran ABC with the platform's speed script, on the RTL
before ``f9e9ec3``, gave -229 ps with RVT and LVT (TNS -104,548 ps), where the
flow's script (Booth multipliers, the Kogge-Stone adder map, then ABC's own
delay script with ``-D 1250``) gives +252 ps on the same RTL and Vts. The flow
keeps its script.

3 Not checked
=============

The counts are of the synthesized netlist before scan. Hold, wires and the
clock tree are left to placement and later stages.
