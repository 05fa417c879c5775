..
   ============================================================================
   design_review.rst : faults found in the plan and their fixes
   ============================================================================

=====================================
Neuron update engine: design review
=====================================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Findings R1 to R10 come from that review. Cases
S1 to S6 come from a second reading of the plan. Every fix is part of the
specification (*Neuron update engine: specification*) and the interface
(*Neuron update engine: interface*).


1 Severity
==========

A finding is rated as in the following table.

========  ==================================================================
Severity  Meaning
========  ==================================================================
high      wrong results, lost data, a hang or a missed limit in normal use
medium    a wrong result in a narrow case, or a wrong measurement or size
========  ==================================================================


2 Findings
==========

The findings, their fixes and the runs that cover them are listed in the
following table. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With D = 39, a tick 6 cycles after the last issue started the next
       phase at once, and record 996's write-back met record 0's read on
       state SRAM 0. A window write after the last issue and a tick in
       mid-phase did the same.
     - high
     - Ticks are latched as pending and a second one is an overrun. The next
       phase starts on the previous phase's 20-cycle grid or after its last
       write-back, with D = 38. The window waits for write-backs, and the SRAM
       wrapper asserts no read and write in one cycle.
     - ``+test=tick_offsets`` (ticks at every offset 0 to D + 4 after the
       last issue, and in mid-phase), ``+test=window``, wrapper assertion in
       every run
   * - R2
     - With every neuron firing and ``spike_ready`` low for 200 cycles, about
       130 spikes arrive and a small queue drops them. A 2-cycle pause at
       issue puts write-backs on reads.
     - high
     - A round is issued only when the 64-entry queue has room for every
       record in flight, the round and the end-of-step word. Pauses are whole
       rounds.
     - ``+test=backpressure`` (all-fire steps with random ``spike_ready``,
       no word lost or reordered)
   * - R3
     - If two lanes synthesise to about 15,000 cells, three come nearest to
       22,000. One issue per cycle then caps the rate at 20 per 20 cycles,
       eight lanes stay idle and the spike port falls 4 words behind per
       round.
     - high
     - Two lanes are assumed. Three need dual issue and collection, spike
       words with two indices and lane n mod 24, specified and reviewed
       before they are built.
     - cell counts and lane decision from the first synthesis (specification,
       section 1.2), ``+test=workload`` at the chosen count
   * - R4
     - The kit's SRAM model ORs each write into the word. Two rows adding 0.5
       to one neuron give 1.5, clearing writes clear nothing, and the
       post-reset clear leaves unknowns.
     - high
     - The benches use behavioural models with a plain write and an unknown
       output after an idle cycle.
     - ``+test=rows`` (two rows to one word, a row across the FIFO wrap),
       ``+test=workload`` (consecutive steps)
   * - R5
     - With a tile's lanes on adjacent records, the second record's beats
       queued behind the first, beat 0 had no room for the set index and the
       gain product had no rounding cycle. The latency came to 41.
     - high
     - Lane n mod 16 sits in tile n mod 8, so a tile's records are 8 cycles
       apart. Beat 0 carries V, set and type, and I moves to beat 1. The
       rounding cycle is added and the spike port stage is one cycle, for a
       latency of 38.
     - ``+test=workload`` (``latency_cycles`` over all lanes, types and
       sets), bench check that each lane's latency is constant
   * - R6
     - A 64-bit FIFO entry has no room for ``row_last``. In back-to-back
       rows the second header is read as a weight beat and adds its pattern
       to a neuron.
     - high
     - The header carries the beat count and framing follows it.
       ``row_last`` is checked, and a mismatch is counted and flagged.
     - ``+test=rows`` (rows of 2 and 1 beats whose second header is a valid
       weight pattern, a row with a wrong ``row_last``)
   * - R7
     - A set written word by word across a tick gave a step a set that the
       host never wrote. The copy after a tick overlapped the first round,
       and after ``rst_n`` alone the tiles held zeros.
     - medium
     - Sets are staged and applied whole by APPLY, and copied into the
       tiles before the next phase starts. A core reset loads its zero sets
       into the tiles.
     - ``+test=params`` (a set written across a tick, an APPLY during a
       load), ``+test=resets``
   * - R8
     - A window write during ``rst_n`` got OKAY and was lost, one in the
       first cycle after reset was cleared, and one accepted with a tick met
       the first state read.
     - medium
     - The window is served only while the core is idle and answers SLVERR
       otherwise. An accepted access delays the phase start.
     - ``+test=window`` (writes during ``rst_n``, in the first cycle after
       it and with a tick, each read back), ``+test=resets``
   * - R9
     - Counting to the end-of-step word gave (1,276 + 38) / 64 = 20.53
       cycles per round on a correct design, and 21.2 with a parameter load.
     - medium
     - ``cycles_per_round`` is the issue rate within phases. The per-step
       overhead is a separate figure with no limit.
     - ``+test=workload`` (prints both, the first must be 20.00)
   * - R10
     - The floorplan's widths add to 110 + 4 x 63 + 3 x 10 + 10 = 402 um,
       more than the 400 um outline.
     - medium
     - The outline is 402 x 252 um (1.595:1, 52.1%), set again from the
       first synthesis.
     - floorplan checks in CI (outline, channel widths, utilization)
   * - S1
     - Every tile starts its first lane in the same generator state. Poisson
       sources 0 to 7 with one set and one interval expire, draw and fire
       together in every step, and a model with the same seeds agrees.
     - high
     - Each lane gets its own seed, made from SEED and loaded over the
       parameter bus one tile at a time after every core reset and RESEED.
     - ``+test=review_cases`` (all sources alike, records 0 to 7 must not
       fire in lockstep), ``+test=params`` (RESEED)
   * - S2
     - The synchroniser output falls asynchronously into synchronous-reset
       registers. A write-back address can take the reset while the write
       enable still fires, so a record is written over another.
     - high
     - Two plain registers follow each synchroniser, and their output is the
       domain's synchronous reset, so assertion and release are both timed.
     - ``+test=resets`` (each reset in mid-phase and mid-access, every
       record old or wholly new), reset paths in timing sign-off
   * - S3
     - A 200-beat row is half received when the tick arrives. Counting rows
       or draining the FIFO swaps the memories mid-row, and the rest of its
       weights land a step late.
     - high
     - A row belongs to the step in which its header is accepted, a header
       in the cycle of a tick belongs to that tick's phase, and the swap
       waits for the row's last beat.
     - ``+test=review_cases`` (a row split by a tick, header and tick in one
       cycle), ``+test=rows``
   * - S4
     - If ``axi_rst_n`` clears the applied sets and either reset reloads the
       tiles, an AXI reset alone between ticks runs the network on zero sets.
       An expiring source then fires in every step.
     - high
     - The applied sets are kept in the core domain. An AXI reset alone
       leaves them and the tiles' copies untouched and loads nothing.
     - ``+test=resets`` (AXI reset alone between ticks, later steps match
       the model), ``+test=review_cases``
   * - S5
     - With the core reset on the divider, ``rst_n`` alone either stops
       ``axi_clk``, so AXI accesses hang, or opens the gate so the register
       block runs at 1.25 ns against a 2.5 ns constraint.
     - high
     - The divider is reset only while both reset ports are asserted, and it
       runs through a reset of either domain alone.
     - ``+test=resets`` (AXI accesses during ``rst_n`` alone, ``axi_phase``
       checked), ``+test=review_cases``
   * - S6
     - A row for a current word arrives after the host's window write to it
       was accepted. The accumulator's read-modify-write loses the host's
       value, or both hit the single-port SRAM in one cycle.
     - medium
     - Row accumulation waits until an accepted window access has finished.
       The beats wait in the row FIFO.
     - ``+test=window`` (a row to the same word right after a commit),
       ``+test=review_cases``


3 Defects of the RTL
====================

The register block and the phase start of the first RTL broke rules of the
interface in the cases of the following table. They are mended in the top's
RTL, and the tile is unchanged. Runs of ``order_tb``, the top's second
bench, are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A read offered while one half of a write was held was not accepted
       until that write had been answered.
     - medium
     - The read address is ready while at most one half of a write is
       held, and such a read is served at once.
     - ``+test=read_during_write`` (data first and address first)
   * - D2
     - The missing half of a write was accepted while a read's response was
       owed, and the read, complete first, was served after the write and
       returned its value. A fetch of WIN_DATA0 returned the record after a
       later commit's increment.
     - high
     - Every ready is 0 from the edge at which an access becomes complete
       until its response is taken.
     - ``+test=read_owed`` (SEED_HI with either half late, and a fetch with
       a commit's data)
   * - D3
     - An APPLY or RESEED held by a running load took effect at the edge at
       which a phase started on a tick that came after it, so the phase ran
       on the old sets or the old lane states.
     - high
     - A held APPLY or RESEED keeps the phase from starting, as a due load
       does (specification, section 8, step 3b).
     - ``+test=apply_held``, ``+test=reseed_held`` (ticks 3, 12 and 24 edges
       after the held command became complete)
