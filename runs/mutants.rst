..
   ============================================================================
   mutants.rst : surviving mutants and bench time
   ============================================================================

==================================
Surviving mutants and bench time
==================================

The last full sign-off of the tile (run T5, build folder
``build/signoff/neuron_tile``) left six mutants alive: four in the exp/log
unit and two control mutants in the lane. The top's run P7
(``build/signoff/neuron_engine``) left two more in the exp/log unit. This
record gives a directed bench case or an exhaustive run for each of them,
and the trims that bring the nine bench runs from 1,237 to 970 us of
simulated time. The RTL is that of commit ``7d38a4e`` and was not changed.

1 Lane control mutants
======================

The two lane mutants are listed in the following table.

======  ===============================================  ===================================
Number  Change                                           Outcome
======  ===============================================  ===================================
94      ``neuron_lane.sv:108``, ``age_q == 11`` stuck    caught by ``+test=arithmetic``
        at 0 in ``at_11``
108     ``neuron_lane.sv:184``, ``!beat_poisson`` stuck  survives, unobservable under the
        at 1 in ``issue_1``                              lane's schedule
======  ===============================================  ===================================

Step 11 saturates the sum for w to 32 bits. With mutant 94 the 40-bit sum
goes to the result and wraps, but only a sum outside the 32-bit range shows
it. No coefficient set of the bench could reach that range, because a_w was
zero or below d_w in every set, so the decay pulled w back. The arithmetic run
now ends with one more step. Set 3 gets E_L = 0, a_w = 1 and d_w = 0, so
that t_a equals V, and records 960 to 1023 start next to a bound of w with V
of the same sign, between 2.5 and 60. Every lane thus saturates w upwards
and downwards in both of its slots. The model gives 0x7FFFFFFF or
0x80000000 for all 64. The tile's mutant run (``mutants/runs/94.log`` of
``build/h-bench/final2-tile``) fails on the records of lanes 0 to 7 (the
first lane of every tile) in slot 1:

.. code-block:: text

   BENCH FAIL arithmetic: window word 3d0 (target 0) is
   00000000000000038015975c00167b9e, expected 00000000000000037fffffff00167b9e

Mutant 108 issues a multiply at step 1 of a Poisson record as well. Its
product reaches the product register at step 5 and is overwritten before it
is read. Every read of the product (the exp argument at step 5, the adds at
steps 6, 7, 8, 10 and 29) follows its own issue four cycles earlier, and the
spurious issue could only displace a real one if another record of the lane
were at step 2, 3, 4, 6 or 25. That needs records 1, 2, 3, 5 or 24 cycles
apart. The lane accepts records 20 or at least 32 cycles apart, its
assertion stops any other spacing, and the sequencer issues only whole
rounds. A miter of the lane against its mutant, driven with random records,
spacings of 20 and 32 to 44 cycles, random sets and seeds and parameter
changes between records, gave the following results.

=================================  ==========  =========  =========  =================
Schedule                           Cycles      Records    Poisson    Differing cycles
=================================  ==========  =========  =========  =================
20 or 32 to 44 cycles, 4 seeds     12,000,000  470,033    234,653    0
any spacing of 1 to 40 cycles      200,000     9,254      4,651      129
=================================  ==========  =========  =========  =================

No bench case can reach it from the engine's ports, so it stays listed.

2 Exp/log mutants
=================

``tests/explog/run_explog_check.py`` takes ``--unit`` to check a copy of
the unit. Each mutation was applied to a copy of ``rtl/explog_unit.sv`` in
``build/h-bench/explog-mutants`` and checked over 787,290 operations: every
exp argument from AMIN to AMAX, the two clamps, every log argument from 1
to 32,768 and 50,005 larger or non-positive log arguments. Every threshold
of the exp range reduction lies inside [AMIN, AMAX], so an argument outside
that range loads the same registers as the bound it is clamped to, and a
lane gives the log unit only draws of 1 to 32,768. The check therefore
covers every input that a lane can give the unit. The results are given in
the following table.

======  =====  ============================================  ==========
Number  Level  Change                                        Mismatches
======  =====  ============================================  ==========
11      tile   bit 15 of the i = 12 term of ``quarter``      0
               stuck at 0 (line 269)
16      tile   ``half_n.sum[20]`` stuck at 1 in its class    0
               decode (line 28)
23      tile   ``z_q[16]`` inverted in the ``a ^ b`` of      0
               ``half_n``'s sum (line 28)
27      tile   ``low_mask[3]`` stuck at 0 (line 270)         0
27      top    bit 6 of ``quarter`` after the terms i = 0    0
               to 2 stuck at 0 (line 269)
31      top    bit 11 of ``propagate ^ (propagate + 1)``     0
               stuck at 1 in ``cand_pp`` (line 55)
======  =====  ============================================  ==========

All six are equivalent over the unit's whole input domain and stay listed
with these runs as the reason. The same check on a copy with
``half_n.sum[36]`` stuck at 1 gave 119,787 mismatches, 1,708 of them among
the draws.

3 Bench time
============

Most of the bench's time goes to the memory window. A record costs about
23 cycles to load and 28 to read back, so a run that loads and checks all
1,024 records spends about 65 us there. The following changes keep every
check of every run.

- ``tick_offsets`` chains its 43 offsets. Each tick opens the next phase,
  44 phases in all instead of 86. The case gives the start edge of every
  phase, on the round grid or after the last write-back, and the bench now
  measures every phase from it, so every start is checked where before
  only the first phase of each pair was measured.
- ``review_cases`` puts its 16 like Poisson sources (one a lane) into the
  mixed population, which saves a read-back and a reload of 1,024 records.
- Runs whose subject is not the window send their start-up currents as
  rows of 256 beats, about 520 cycles a row against 7,000 cycles for the
  window.
- ``resets`` reads back and reloads only the 464 records that the phase
  can have reached when the reset acts. The other 560 keep their old value
  and are read at the end of the run.
- Every run but ``workload`` and ``arithmetic`` shares w (or a source's
  carried bits) within each round of 16 records, one a lane, so the window
  skips that word. V stays random for every record.
- ``rows`` runs two steps of more than 512 beats instead of three, which
  still cross the FIFO's wrap in both. ``backpressure`` holds
  ``spike_ready`` low for 300 cycles instead of 900, which still holds
  issue for 12 rounds.

The simulated time of each run is given in the following table.

================  ========  ========
Run               Before    After
================  ========  ========
workload          93 us     84 us
resets            172 us    121 us
backpressure      106 us    90 us
tick_offsets      233 us    150 us
rows              133 us    106 us
params            117 us    97 us
window            101 us    94 us
review_cases      140 us    83 us
arithmetic        142 us    145 us
Total             1,237 us  970 us
================  ========  ========

The wall time depends on the machine's load, which stayed between 10 and
19 throughout. With the runs six at a time, as ``signoff`` runs them, the
old bench took 66 s twice and the new one 57 and 52 s. One run at a time,
each old run followed by its new one, the old bench took 68.6 s and the new
one 53.5 s.

4 Results
=========

The runs before are the full sign-offs T5 (``build/signoff/neuron_tile``)
and P7 (``build/signoff/neuron_engine``). The runs after are ``signoff run
... -j 6 --only lock,design,bench,coverage,mutants`` on commit ``7d38a4e``
into ``build/h-bench/final2-tile`` and ``build/h-bench/final2-top``. Both
end in SIGNOFF PARTIAL with lock, design, bench, coverage and mutants
passed. Their figures are given in the following table.

=====================  ==============  ==============  ==============  ==============
Figure                 Tile, before    Tile, after     Top, before     Top, after
=====================  ==============  ==============  ==============  ==============
Mutants, all           26 of 30        26 of 30        28 of 30        28 of 30
Mutants, control       18 of 20        19 of 20        20 of 20        20 of 20
Lines                  98.53%          98.53%          99.23%          99.23%
Branches               97.12%          97.12%          97.60%          97.60%
Bench, signoff's note  70 s            58 s            72 s            62 s
=====================  ==============  ==============  ==============  ==============

The new runs were made at a load of 14 to 17. A bench-only run of the old
bench on the same day, at a load of about 7, gave 85 s
(``build/h-bench/before-tile-bench``). Earlier runs of the new bench, made
while the lane's assertion was being changed, gave the same mutant figures
and 53 to 65 s.

5 Open
======

- The bench stays above 40 s in every run made here, and the new bench
  was not timed on an idle machine. Scaled by simulated time from the 49 to
  51 s that the pending list gives, it would take 38 to 40 s. Each run
  still spends about 60 us loading and reading back its 1,024 records, so
  fewer runs are the remaining large saving.
- Mutant 108 and the six exp/log mutants stay survivors.
- The power window of ``+test=workload`` now runs from 23,782 to
  38,990 ns. The power check was not run.
