..
   ============================================================================
   scan-shift.rst : scan shift of the final tile and top
   ============================================================================

====================================
Scan shift of the final tile and top
====================================

The scan shift simulation (``make scan-shift``) shifts every chain of the
final tile and of the final top, with the tile's own gate netlist in all
eight tiles of the top. Each database is written out with
``write_verilog``, and the fillers, decaps and tap cells are dropped from the
copy that is simulated, because they have no pins (441,785 instances at the
top, 53,250 in the tile). The stand-in of a tile's two chains
(``tests/scan/neuron_tile_chains.sv``) remains for the pytest's quick top
run on the stitched placement.

The flow rebuilt the tile and restitched the top while this record was
made, so the runs below read copies of the final databases and chain reports
taken together: the top of run P7 (35,031 standard cells) with its report,
and the tile as rebuilt (56,957 cells without fill) with its report.

1 Chains
========

The chains that were shifted are given in the following table, from the two
chain reports.

=====================  ======  ==================  ===========================  ======
Chains                 Count   Flops per chain     Lockup latches               Cycles
=====================  ======  ==================  ===========================  ======
Tile                   2       1,512               none                         1,640
Top, own flops         16      296 or 297          5                            -
Top, with tile chain   16      1,808 or 1,809      5                            1,937
=====================  ======  ==================  ===========================  ======

Every ``SDFHx1`` inverts, so the inversion count of a chain equals its
length. The six chains of 1,809 flops (5, 8, 9, 11, 12 and 14) return a bit
inverted, the others return it as it entered. The five ``DLLx1`` lockups sit
at position 0 of chains 2, 6, 7 and 10, where the chain leaves the tile on
the core clock and enters the AXI branch, and at position 82 of chain 13.

2 Method
========

Each chain gets a random stream of its own for the longest length plus 128
cycles. The last 129 or 130 bits on each ``scan_out`` must equal that
chain's ``scan_in`` stream delayed by exactly the reported length and
inverted by its parity, so every flop and lockup has passed at least 129
random bits. A zero-delay simulation passes a chain with or without its
lockup, so before the simulation each chain is also traced in the netlist,
from ``scan_out[i]`` back through SI pins, lockup D pins and hold buffers to
its head. The flops and lockups found must be those of the report, in its
order. The report itself is read strictly: a line of no known form, or an
order that does not add up to the summary, fails the run.

The tile is simulated in Icarus 13.0 (four-state). The top is simulated in
Verilator 5.046, because Icarus takes over half an hour on it. Verilator has
two states, so every flop starts from a random value
(``+verilator+rand+reset+2``) and a flop that the stream never reached shows
up as a mismatch. Its lines therefore read ``known from 0``. The run fails
with a non-zero exit on any mismatch, a path that differs from the report, a
missing file, an unparsed report line or a tool that exceeds
``SCAN_TIMEOUT`` (1,800 s per tool). A time-out ends the whole process group
of the tool.

3 Results
=========

The runs on the copies are given in the following table. The ``make`` runs
used four threads, on a machine that other jobs kept at a load of about 15.
The Verilator build peaked at 4.7 GB.

===========================  ===============  =======  ==========  =======  =========================
Run                          Simulator        Build    Simulation  Total    Result
===========================  ===============  =======  ==========  =======  =========================
Tile, ``make scan-shift``    Icarus 13.0      8 s      160 s       172 s    2 of 2 chains, 2 paths
Top, ``make scan-shift``     Verilator 5.046  449 s    0.1 s       458 s    16 of 16 chains, 18 paths
Top, by hand                 Icarus 13.0      72 s     2,403 s     2,486 s  16 of 16 chains, 18 paths
===========================  ===============  =======  ==========  =======  =========================

``make scan-shift`` took 10 minutes 31 seconds in all, and 9 minutes
44 seconds in an earlier run on a quieter machine. The Icarus run by hand
(``--simulator icarus``, one thread) read the same copies and shows each
chain known from exactly its length, so no flop of the top or of any tile
stays unknown after the shift. Some lines of the Verilator run::

    path top   2  PASS  head u_tile1/scan_out[0]  flops   296  lockups 1  buffers 53
    path top  13  PASS  head u_tile6/scan_out[1]  flops   296  lockups 1  buffers 33
    path tile  1  PASS  head scan_in[1]           flops  1512  lockups 0  buffers 345
    chain  5  PASS  length  1809  inversions  1809  cycles  1937  compared  129  known from 0
    chain 13  PASS  length  1808  inversions  1808  cycles  1937  compared  130  known from 0
    scan shift top: 16 of 16 chains pass, 18 of 18 paths match the reports, 1937 cycles,
    verilator, build 449 s, simulation 0 s, total 458 s

4 Broken chains
===============

The pytest case ``test_top_netlist_broken_chains_fail`` (``tests/scan``,
run by ``make scan-shift-test``) edits copies of both final netlists and
runs the top in Verilator with the tile's gates. One build carries three
faults: top chains 2 and 4 crossed at position 148, top chain 6 left open
at position 148, and tile chain 1 left open at position 756, in the tile
netlist that all eight tiles share. Where the top's final database is
absent, as in CI, the case is skipped with a message that says so. The
following table gives what it saw.

=====================  ======  ==================================================
Chains                 Result  Cause given
=====================  ======  ==================================================
0, 8, 10, 12, 14       pass    -
2                      fail    output is ``scan_in[4]`` after 1,808 cycles
4                      fail    output is ``scan_in[2]`` after 1,808 cycles
6 and every odd chain  fail    no input stream found on the output
=====================  ======  ==================================================

The path trace failed on the same four places::

    path top   2  FAIL  head u_tile2/scan_out[0], report u_tile1/scan_out[0]
    path top   4  FAIL  head u_tile1/scan_out[0], report u_tile2/scan_out[0]
    path top   6  FAIL  u_axi_regs.g_staging[0].value[24]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_R) has no SI net
    path tile  1  FAIL  g_lane[0].u_lane.u_explog.shift_q[25]$_DFF_P_ (SDFHx1_ASAP7_75t_R) has no SI net

The run exited 1, and the case passed. ``make scan-shift-test`` (16 cases,
this one among them) took 10 minutes 50 seconds on three threads. A missing
database, a report with its total line renamed and a 60 s limit on the
Verilator build were each run once, and each ended with exit 1.

The restitched top gave a further bad input. Its new report moves the
lockup of chain 6 to chain 3 and reorders every chain, at unchanged lengths.
Traced against P7's final netlist, all 16 paths fail (chain 3: ``296 flops
and lockups, report 297, first difference at 0``), where the shift alone
would pass. A database and a chain report must therefore come from the same
run.

5 Not checked
=============

The shift is zero-delay, so shift-mode hold across the lockups and the hold
buffers is left to the sign-off's timing, where the P7 sign-off listed
shift-mode hold misses of up to 31.5 ps. X propagation at the top was seen
only in the Icarus run by hand, which is not part of ``make signoff``. CI
runs the tile and the comparison cases only (``ci-scan``), so the broken top
case is skipped there, and the report and path cases on small made-up inputs
are not selected by its filter.
