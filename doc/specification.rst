..
   ============================================================================
   specification.rst : neuron update engine specification
   ============================================================================

=====================================
Neuron update engine: specification
=====================================

The neuron update engine holds 1,024 state records of 128 bits. Each record is
an adaptive exponential integrate-and-fire (AdEx) neuron or a Poisson source.
At every time-step tick the engine reads each record once, updates it in one
of 16 lanes, writes it back and sends a spike word for every record that
fires. Synaptic rows that arrive between ticks are summed into the input
current of the next step. The core runs at 800 MHz and the register block at
400 MHz on a clock divided from the core clock. The block is built on the
ASAP7 PDK.

Ports, registers and data layouts are given in the interface document
(*Neuron update engine: interface*). This document refers to its sections as
"interface, section N".


1 Design
========

1.1 Levels
----------

The design has two levels. The top, ``neuron_engine``, contains the eight
SRAMs, the row port and row FIFO, the row accumulator, the time-step
sequencer, dispatch and collection, the spike queue and port, the AXI4-Lite
register block, the clock divider and the reset synchronisers. The tile,
``neuron_tile``, contains ``LANES`` update lanes and a copy of the four
coefficient sets. It is hardened once and placed eight times.

The levels are planned as in the following table. The cell counts are the
corrected plan of section 1.2, with the first estimates beside them, and the
outlines are those of section 11.

============  =================  ======  ======================  ===================  ===========  ==============  ========
Level         Module             Copies  Planned cells           Die                  Utilization  Layers          IR drop
============  =================  ======  ======================  ===================  ===========  ==============  ========
Top           ``neuron_engine``  1       27,000 own (first       560.736 x            52.3%        signals M1-M7,  2%
                                         estimate 16,000);       352.080 um                        supply to M9
                                         459,000 in all
                                         (192,000)
Tile          ``neuron_tile``    8       54,000 (first           92.448 x             58.0%        M1-M6, supply   1%
                                         estimate 22,000)        118.800 um                        on M6
============  =================  ======  ======================  ===================  ===========  ==============  ========

Utilization is the placed instance area (standard cells, SRAMs and tiles) over
the core area, taken on the synthesized netlist in the way that
``initialize_floorplan -utilization`` counts it. The IR drop column gives each
level's share of the 3% static drop allowed per rail. The drops of the two
levels add, which is why the budget is shared out.

1.2 Lane count
--------------

``LANES`` is 2 or 3. It is chosen from the first synthesis of the tile so that
the tile comes nearest to the first estimate of 22,000 cells. The first
synthesis (run S1) gave 54,287 cells for a two-lane tile, of which the exp/log
unit takes about 12,000 a lane, and 27,202 cells for the top's own logic.
Three lanes would give about 80,000, so ``LANES`` is 2, and every figure in
this document is for two lanes.

The first estimates (22,000 a tile and 16,000 for the top, 192,000 in all)
did not allow for the exp/log unit, which retires two digits a cycle and so
builds the nine candidates of a two-digit step (digits -1, 0 and +1 in each
position) side by side on the 39-bit residual. The corrected plan is about
54,000 cells a tile and 27,000 in the top, about 459,000 in all, and the
outlines of section 11 are sized from those counts.

Three lanes need 24 records every 20 cycles. The top described here issues
and collects one record a cycle and reports one neuron per spike word, so it
cannot serve them. A three-lane design needs two state reads and two results
in some cycles, spike words with two neuron indices and the lane mapping
n mod 24. Those changes are specified and reviewed before they are built.


2 Arithmetic
============

2.1 Number formats
------------------

Every value is a two's complement integer with an implied binary point, as
listed in the following table.

=========  =====  ===============  ============================================
Format     Bits   Value            Used for
=========  =====  ===============  ============================================
s16.15     32     raw / 2^15       state, currents, results, potentials
s3.12      16     raw / 2^12       synaptic weights and coefficient gains
s11.4      16     raw / 2^4        Poisson mean interval, in steps
=========  =====  ===============  ============================================

2.2 Rounding and saturation
---------------------------

Every product and every function result is rounded to nearest with ties to
even and then saturated to 32 bits. The operations are defined as follows,
with integer arguments of any size.

.. code-block:: python

   def rne(x, s):                 # x / 2**s to nearest even, s >= 1
       q = x >> s
       r = x - (q << s)
       h = 1 << (s - 1)
       if r > h or (r == h and (q & 1)):
           q += 1
       return q

   def sat32(x):
       return max(-2**31, min(2**31 - 1, x))

   def mul(a, c, s):              # a s16.15, c a 16-bit signed coefficient
       return sat32(rne(a * c, s))

   def add(a, b):
       return sat32(a + b)

   def sub(a, b):
       return sat32(a - b)

``mul`` uses s = 12 for an s3.12 gain and s = 4 for the s11.4 mean interval.
In hardware it is the lane's pipelined 32 x 16 multiplier followed by its
round-and-saturate stage.


3 Update rules
==============

3.1 Coefficient sets
--------------------

Four coefficient sets (index 0 to 3) are applied through the register block
and copied into every tile. Each record names its set. The gains fold the time
step dt into the forward Euler form of the AdEx equations, as the following
table shows. The bit layout of a set is in interface, section 6.1.

===========  ======  ==================================================
Name         Format  Meaning
===========  ======  ==================================================
``E_L``      s16.15  resting potential
``V_T``      s16.15  threshold of the exponential term
``V_peak``   s16.15  spike threshold
``V_reset``  s16.15  potential after a spike
``b``        s16.15  adaptation increment on a spike
``inv_dT``   s3.12   1 / Delta_T
``g_exp``    s3.12   dt * g_L * Delta_T / C
``g_leak``   s3.12   dt * g_L / C
``g_in``     s3.12   dt / C
``a_w``      s3.12   dt * a / tau_w
``d_w``      s3.12   dt / tau_w
``mean``     s11.4   mean interval of a Poisson source, in steps
===========  ======  ==================================================

3.2 AdEx neuron
---------------

A neuron record holds the membrane potential V and the adaptation current w.
With its set p and its input current I, one step is computed as follows.

.. code-block:: python

   x     = sub(V, V_T)
   arg   = clamp(mul(x, inv_dT, 12), AMIN, AMAX)     # [-10.4, 11.1]
   e     = exp(arg)                                  # section 4
   t_exp = mul(e, g_exp, 12)
   t_lk  = mul(sub(E_L, V), g_leak, 12)
   t_in  = mul(sub(I, w), g_in, 12)
   t_a   = mul(sub(V, E_L), a_w, 12)
   t_d   = mul(w, d_w, 12)
   Vn    = sat32(V + t_lk + t_exp + t_in)
   wn    = sat32(w + t_a - t_d)
   if Vn >= V_peak:                                  # spike
       V, w = V_reset, add(wn, b)
   else:
       V, w = Vn, wn

The sums for ``Vn`` and ``wn`` are exact in the lane's 40-bit accumulator and
are saturated once. The exponential argument is saturated to
[AMIN, AMAX] = [-340787, 363725], the s16.15 values of -10.4 and 11.1.

3.3 Poisson source
------------------

A source record holds T, the remaining interval in steps (s16.15). Bits 63:32
of the record are carried unchanged. One step of a source updated by lane L
is computed as follows.

.. code-block:: python

   T1 = sub(T, 32768)                                # one step elapsed
   if T1 <= 0:                                       # spike
       u = draw(L)                                   # section 3.4
       g = log(u)                                    # section 4, g <= 0
       T = add(T1, mul(sat32(-g), mean, 4))
   else:
       T = T1

A source draws only in a step in which its interval expires. The current I is
read for every record but used only by neurons.

3.4 Random source
-----------------

Each lane has a 64-bit xorshift generator with the shift triple (13, 7, 17)
from Marsaglia, *Xorshift RNGs*. Its state x is never 0. A draw advances the
state once and returns a uniform value u in (0, 1] as an s16.15 raw value in
[1, 32768]. Shifts are taken modulo 2^64.

.. code-block:: python

   x ^= x << 13
   x ^= x >> 7
   x ^= x << 17
   u  = (x >> 49) + 1

Lane L (0 to 15) is seeded with SEED ^ (K * (L + 1) mod 2^64), where
K = 0x9E3779B97F4A7C15 and SEED = {SEED_HI, SEED_LO} from the register block.
A zero result is replaced by K. Seeds are loaded after every core reset and
after a RESEED command, before the next phase starts (section 9). Records are
updated in index order within a step, so each lane takes its draws in the
index order of its own Poisson sources, and the state carries over from step
to step.


4 Exponential and logarithm
===========================

Each lane has one exp/log unit. It evaluates both functions with radix-2
shift-and-add iterations (digits -1, 0, +1), following *Approximate
Fixed-Point Elementary Function Accelerator for the SpiNNaker-2 Neuromorphic
Chip*, section Implementation, and Muller, *Elementary Functions*, chapter on
shift-and-add algorithms. The argument is first reduced by a power of two:
exp splits off k * ln 2, and log normalises the mantissa to [0.75, 1.5). The
internal word has 39 bits with 36 fraction bits (range [-4, 4)), and
``wrap39`` keeps the low 39 bits, sign-extended.

The unit takes 2 cycles of range reduction, 16 cycles of iterations (two per
cycle, n = 1 to 32) and 1 cycle of final scaling and rounding. Digit
selection reads only the five top bits of the residual, so the E update of
exp can trail the W recurrence by one cycle. In log, the variable shift
U >> n and two dependent digit selections close in one cycle, which is the
critical loop of the lane.

4.1 Constants
-------------

The constants are integers computed in double precision and rounded with
floor(x + 0.5), as listed in the following table.

==========  ====================================  ============================
Constant    Value                                 Range
==========  ====================================  ============================
A[n][d]     round(ln(1 + d 2^-n) 2^36)            n = 1..32, d = -1, +1
B[n][d]     round(ln(1 + d 2^-n) 2^(36+n))        n = 1..32, d = -1, +1
LN2         round(ln 2 * 2^36) = 47632711549
C           round(2^16 / ln 2) = 94548
AMIN, AMAX  -340787, 363725
==========  ====================================  ============================

4.2 Exponential
---------------

.. code-block:: python

   def exp(a):                                       # a s16.15 raw
       a = clamp(a, AMIN, AMAX)
       k = (a * C + 2**30) >> 31                     # nearest a / ln 2, -15..16
       r = (a << 21) - k * LN2                       # exact, fits 39 bits
       W = wrap39(r << 1)
       E = 2**36
       for n in range(1, 33):
           t = W >> 34                               # top five bits
           d = 1 if t >= 2 else (-1 if t < -2 else 0)
           E = wrap39(E + d * (E >> n))              # arithmetic, truncating
           W = wrap39(2 * (W - (B[n][d] if d else 0)))
       return sat32(rne(E, 21 - k))                  # shift 5..36

4.3 Logarithm
-------------

.. code-block:: python

   def log(x):                                       # x s16.15 raw
       if x <= 0:
           return -2**31
       p = x.bit_length() - 1
       if p >= 1 and (x >> (p - 1)) & 1:             # mantissa to [0.75, 1.5)
           p += 1
       k = p - 15
       m = x << (36 - p) if p <= 36 else x >> (p - 36)
       U = wrap39((m - 2**36) << 1)
       L = 0
       for n in range(1, 33):
           t = U >> 34
           d = -1 if (t >= 2 and n >= 2) else (1 if t < -2 else 0)
           if d:
               L = wrap39(L - A[n][d])
               U = wrap39(2 * (U + d * 2**36 + d * (U >> n)))
           else:
               U = wrap39(2 * U)
       return sat32(rne(L + k * LN2, 21))

U is the deviation of the multiplicative variable from 1, scaled by 2^n, so
selection again needs only five fixed top bits. The digit -1 is not allowed
at n = 1, because the recurrence diverges for mantissas near 1.25.

4.4 Error bound
---------------

The reference model and the RTL compute the definitions above bit for bit.
Against double precision, the results must stay within the following bounds,
in LSB of s16.15.

========  ============================  =====================================
Function  Inputs                        Bound
========  ============================  =====================================
exp       every a in [AMIN, AMAX]       below 1 LSB where exp(a) * 2^15 is
                                        below 2^31 - 1, and exactly 2^31 - 1
                                        elsewhere
log       every x in [1, 2^31 - 1]      at most 0.5 LSB + 1e-5 LSB
========  ============================  =====================================

Evaluated over every input, the definitions reach 0.791 LSB (exp, at
a = 361505) and 0.5000053 LSB (log, at x = 1093143213). Before its final
rounding the log value is within about 6e-6 LSB of the exact one, the rest
coming from the rounded table entries, LN2 and the truncating shifts. Log
therefore exceeds 0.5 LSB only where that value lies next to a rounding
boundary, and the bound leaves room for it.


5 Memories and data
===================

5.1 Memories
------------

All eight SRAMs are in the top and have a single port. Their roles are given
in the following table.

====================  =====  =========================================  ================================
Macro                 Count  Role                                       Accesses per round of 20 cycles
====================  =====  =========================================  ================================
``fakeram_256x128``   4      state records, record n at word n div 4    4 reads, 4 write-backs
                             of SRAM n mod 4
``fakeram_256x128``   2      input current, four s16.15 values a        current step: 4 reads,
                             word, current step and next step,          4 clearing writes.
                             swapped at each phase start                next step: row accumulation
``fakeram_256x64``    2      row FIFO of 512 beats, entries             one write per beat received,
                             alternating between the two                one read per beat accumulated
====================  =====  =========================================  ================================

Each macro sits behind a wrapper (``sram_256x128``, ``sram_256x64``) that
holds ``ce_in`` low when the macro is idle and asserts that no cycle requests
both a read and a write of one macro. The kit's simulation model ORs a write
into the stored word, so the testbenches use behavioural models of both
macros with the same ports and a plain write. Their ``rd_out`` is registered
on a read and unknown after a cycle with ``ce_in`` low.

5.2 Records and currents
------------------------

Record n (0 to 1023) is stored in state SRAM n mod 4 at word n div 4. Its
layout is in interface, section 6.2. Reserved bits are written back as 0.

The input current of neuron n is slot n mod 4 of current word n div 4
(interface, section 6.3). A phase reads the current-step memory and clears
each word one cycle after reading it, so the memory is empty again when it
next becomes the next-step memory.

5.3 Row accumulation
--------------------

Rows enter the row FIFO as beats (interface, section 2). The accumulator
takes at most one beat, header or weight, every two cycles. It reads the target word of the
next-step memory, adds each of the four s3.12 weights shifted left by 3 (to
s16.15) to its slot with ``sat32``, and writes the word back. Beats are
accumulated in the order received, so where saturation occurs the result
follows that order. After a core reset both current memories are cleared,
one word per cycle over 256 cycles, before the first row or tick is taken.


6 Lanes and tiles
=================

Record n is updated by lane L = n mod 16. Lane L sits in tile L mod 8 as the
tile's lane L div 8, so a tile's two lanes receive their records 8 cycles
apart and each lane receives at most one record every 20 cycles.

Each lane contains the exp/log unit, a membrane datapath with one pipelined
32 x 16 multiplier and a 40-bit accumulator, a xorshift generator and its
control. The tile stores the four coefficient sets, loaded over the
parameter bus between phases (interface, section 7.3). A record travels to
the tile in two 64-bit beats. The first carries V (or T), the set index and
the type, and the second carries I and w, whose products are not needed
until the exponential is under way.

Inside the tile a record passes the input register, 30 lane stages and the
output register. The lane stages are given in the following table for a
neuron. The leak, current and adaptation products use the lane's multiplier
while the exponential runs. A Poisson source passes the same 30 stages with
the logarithm in place of the exponential, so the latency does not depend on
the record type or the set.

==================================================  ======  =====
Lane stage                                          Cycles  Total
==================================================  ======  =====
V - V_T                                             1       1
Multiply by inv_dT (3 stages), round and saturate   4       5
Range reduction                                     2       7
32 iterations, two per cycle                        16      23
Scale by 2^-s, round and saturate                   1       24
Multiply by g_exp, round and saturate               4       28
Accumulate, saturate, threshold and reset           2       30
==================================================  ======  =====


7 Update phase
==============

7.1 Issue schedule
------------------

In a phase the sequencer issues one record per cycle for 16 cycles and then
idles for 4. These 20 cycles form a round. The read edge R(n) of record n is
the clock edge at which state SRAM n mod 4 captures its read address. With no
pause the read edges are

   R(n) = R0 + 20 * (n div 16) + (n mod 16).

Current word n div 4 is read from the current-step memory together with
record 4 * (n div 4), and it is cleared one cycle later.

Results go to the spike queue (64 entries). The lanes cannot stall, so
back-pressure is taken at issue. A round is issued at its slot only if the
queue has free entries for every record in flight, the 16 records of the
round and the end-of-step word. Otherwise issue waits one whole round and
tries again. At most two rounds (32 records) are in flight, so 49 free
entries always suffice. The rounds at which issue pauses are left to the
design, provided that every pause is a whole round.

7.2 Write-back without conflict
-------------------------------

Record n is written back to state SRAM n mod 4 at edge R(n) + 38. The
write-back offset D = 38 is the same for every record and is not a multiple
of 4, which keeps every write off every read of the same SRAM:

* Because pauses are whole rounds, every read of a phase falls on an edge
  R0 + 20m + i, where i = n mod 16 and n mod 4 = i mod 4.
* A write of record n and a read of record n' then meet on one SRAM only if
  20(m' - m) + (i' - i) = 38 with i' - i a multiple of 4. The left side is a
  multiple of 4 and 38 is not, so this never happens.
* A phase that follows on the 20-cycle grid of the previous phase (section 8)
  continues the same sequence of read edges, so the argument covers the
  boundary between phases. A phase that starts off the grid starts no earlier
  than the edge of the previous phase's last write-back.
* The current-step memory is read at i = 0, 4, 8, 12 and cleared at
  i = 1, 5, 9, 13. The last clear of a phase comes before its last read, and
  therefore before the next swap.
* The next-step memory is used by the accumulator and by the memory window,
  which never overlap (interface, section 9). The accumulator reads a word in
  one cycle and writes it in the next.
* In the row FIFO, where a write and a read would meet on one macro, one of
  them waits a cycle (``row_ready`` low or a delayed read).

A memory window access is served only while no write-back is in flight, so it
never meets a phase either.

7.3 Latency
-----------

Latency is counted in cycles from the read edge R(n) to the edge after which
the record's spike word is first on ``spike_data`` with ``spike_valid`` high,
with the queue empty and ``spike_ready`` high. The following table lists the
clocked stages on that path and the edge at which the last of each group
captures the record.

=====================================================  ==============  =========
Stage                                                  Clocked stages  Last edge
=====================================================  ==============  =========
State SRAM read (macro, edge R) and output register    2               R + 1
Dispatch register and mid-spine register               2               R + 3
Tile: input register, 30 lane stages, output register  32              R + 35
Mid-spine register and collection register             2               R + 37
Spike port register, with the state SRAM write         1               R + 38
=====================================================  ==============  =========

Beat 0 of record n is on the tile's ``rec_in`` pins in the cycle after edge
R(n) + 3, and beat 0 of its result is on ``rec_out`` 32 cycles later. The
macro's own stage at edge R adds no cycle, so the latency is 38 cycles,
against the specification's limit of 40. It is the same for every lane,
record type and coefficient set.

7.4 Throughput
--------------

The engine updates 16 records every 20 cycles. A step of 1,024 records takes
64 rounds, so with no pause its last read is at R0 + 1275 and its last
write-back at R0 + 1313.


8 Time-step sequence
====================

A time step runs through the following sequence. The port rules for ticks and
rows are in interface, sections 2 and 3.

1. Rows for the coming phase are accumulated into the next-step memory.
2. A tick on ``step_tick`` is latched as pending, or counted as an overrun
   if one is pending already (interface, section 3).
3. The pending tick starts a phase at the first edge S at which all of the
   following hold:

   a. every row that belongs to the phase has been accumulated, including
      beats that arrive after the tick,
   b. no parameter or seed load is due or running, and no APPLY or RESEED
      is held,
   c. no memory window access is in progress,
   d. the previous phase's last write-back is at S or earlier, or S + 3 lies
      on the previous phase's round grid R0 + 20m, in which case the new
      phase follows on with no gap.

4. At S the current memories are swapped and the step number is taken. The
   first read edge is R0 = S + 3. With the engine idle, no row outstanding
   and no load due, S is the edge at which the tick is sampled.
5. The 64 rounds are issued (section 7). Rows of the following step may enter
   the row FIFO meanwhile, and they are accumulated into the new next-step
   memory.
6. Spike words leave in index order, followed by the end-of-step word with
   the count of spike words sent in the step.
7. A parameter or seed load that became due during the phase runs after the
   phase's last write-back.

The step number counts phases since the core reset, and the first phase is
step 0.


9 Parameter and seed loads
==========================

The host writes coefficient sets into a staging copy in the register block.
An APPLY command copies all four staging sets into the applied sets in one
cycle and marks a load due. Before the next phase starts, the top broadcasts
all four applied sets to every tile over the parameter bus, one word per
cycle. A phase therefore always runs on whole sets that the host applied.
The applied sets belong to the core domain, so only a core reset changes
them without an APPLY.

A seed load writes the 16 lane seeds (section 3.4), one tile at a time. It
becomes due after a RESEED command. After a core reset the applied sets are 0
and are loaded, together with the seeds, before the first phase. The order of
words within a load is free, except that each seed's low half precedes its
high half.


10 Clocks, modes and resets
===========================

10.1 Clocks
-----------

There is one clock root. The AXI clock is made by a clock gate of the kit
(``ICGx1_ASAP7_75t_R``) on ``clk``, enabled every second cycle by a divider
register. The gate sits inside the core clock tree, so both domains are
balanced from one root and every path between them is synchronous. The clocks
are given in the following table.

============  ========================  ============================  ====================
Clock         Source                    func                          shift
============  ========================  ============================  ====================
``clk``       port ``clk``              1.25 ns                       10 ns
``axi_clk``   clock gate on ``clk``     2.5 ns, generated with edges  gate open, runs on
                                        1, 2, 5 of ``clk``            ``clk``
============  ========================  ============================  ====================

The AXI master needs the phase of ``axi_clk``. The divider register drives
the output ``axi_phase``, which is 1 in the core cycle that ends on a rising
edge of ``axi_clk`` (interface, section 1.3).

The divider register is held only while both reset ports are asserted. It
keeps running through a reset of either domain alone, so ``axi_clk`` neither
stops nor runs at the core rate while only the core is in reset. While both
are asserted the divider holds its gate open, because the register block
needs clock edges to take its synchronous reset. The condition is taken
through a synchroniser on ``clk`` and is released as soon as either port is
released, so the AXI domain's synchroniser always has clock edges to leave
reset.

10.2 Modes
----------

The block has two modes, listed in the following table.

=========  ============  ===============  ============================
Mode       ``scan_en``   ``test_mode``    Clock
=========  ============  ===============  ============================
func       0             0                ``clk`` at 800 MHz
shift      1             1                ``clk`` at 100 MHz
=========  ============  ===============  ============================

Every clock gate is an instance of ``clock_gate``, a wrapper around the kit's
``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``. Register banks that
load under an enable are clocked through such a gate.

Scan chains are stitched after global placement by location. Each tile has
two chains of 1,512 flops, from ``scan_in[k]`` to ``scan_out[k]``. The top has
16 chains. Chain i enters at ``scan_in[i]``, passes chain i mod 2 of tile i/2
and then about 296 of the top's own scan flops, and leaves at
``scan_out[i]``. A top chain is therefore 1,808 or 1,809 flops long, and
shift takes that many ``clk`` cycles to fill all chains. The kit's scan flop
``SDFHx1`` has only an inverting output, so each flop inverts the shifted bit,
and a bit leaves a chain inverted when the chain has an odd number of flops.
Where a chain passes from the core clock to the AXI clock branch (behind the
divider's clock gate), a ``DLLx1`` lockup latch on the launching flop's clock
sits between the two. The registers of the reset synchronisers are plain
flops and are in no chain.

10.3 Resets
-----------

The core domain has ``rst_n`` and the register block has ``axi_rst_n``. Each
port is asserted asynchronously and passes a two-stage synchroniser in its
own domain (``reset_sync``, asynchronous assertion and synchronous release),
followed by two plain registers. The output of the second plain register is
the synchronous reset of every other register in the domain, so both its
assertion and its release are timed paths. No ASAP7 scan flop has an
asynchronous reset, which is why the other registers use a synchronous one.
In ``test_mode`` the port bypasses the synchroniser. Each tile registers the
core reset at its pin.

10.4 Reset of one domain
------------------------

A reset of one domain alone acts as given in the following table. A reset of
both domains together does both, and also resets the divider.

===========================  ===============================  =============================
State                        Core reset alone                 AXI reset alone
===========================  ===============================  =============================
Phase in progress            abandoned, records not yet       runs on
                             written back keep their old
                             value
State SRAMs                  kept                             kept
Current memories             cleared (256 cycles)             kept
Row FIFO, pending tick       cleared                          kept
Spike queue                  cleared                          kept
Step number and counters     cleared                          kept
STATUS flags                 cleared                          kept
Applied sets                 set to 0, loaded into every      kept, not loaded again
                             tile with the lane seeds
Tile copies of the sets      reloaded as above                kept
Lane generators              seeded again from SEED as it     run on
                             stands when the core leaves
                             reset
Staging sets, SEED           kept                             reset
WIN_ADDR, WIN_DATA           kept                             reset
Window read buffer           kept                             reset
AXI channel state            kept                             reset
===========================  ===============================  =============================

A record is never partly written. After a core reset in mid-phase, every
record holds either its value from before the phase or its complete updated
value.


11 Physical design
==================

The tables of sections 11.1 and 11.2 give the plan's estimates from 0.13 um2
per cell. The outlines were set again from the first synthesis, as given in
the following table (runs T3 and P4). The RTL was frozen at commit
``ed92c62`` with these outlines, which are held from then on as each level's
area goal. The top's RTL was changed once after that, at ``6e25549``, to
mend the defects D1 to D3 of the design review. After routing (runs T5 and P7) the tile's core is 63.1% and the
top's 53.0% full.

=========  ============================  ============================  ===========
Level      Core                          Die                           Utilization
=========  ============================  ============================  ===========
Tile       88.128 x 114.480 um (1.299)   92.448 x 118.800 um           58.0%
Top        556.416 x 347.760 um (1.600)  560.736 x 352.080 um          52.3%
=========  ============================  ============================  ===========

The tile's outline follows from its 5,851 um2 of cells at 58% and 1.3:1, with
a margin of 2.16 um on each side. The top's follows from 87,862 um2 of tiles,
9,831 um2 of SRAMs and about 3,400 um2 of cells at 52% and 1.6:1. From west to
east it holds a 146.62 um region of SRAMs and logic, the tile array of
399.79 um with channels of 9.94 to 10.37 um, and a 10 um east strip. From
south to north it holds a 35.08 um margin, a tile row, the 40 um spine, a
tile row and a 35.08 um margin.

11.1 Tile
---------

The tile's outline is derived from its synthesized netlist (run T5) in the
following table. The first estimate, 22,000 cells of 0.13 um2 (2,860 um2),
would have given 63 x 81 um.

================================  ==========================================
Quantity                          Value
================================  ==========================================
Cells after synthesis             54,425 of 5,851 um2 (0.108 um2 a cell)
Core area at 58%                  5,851 / 0.58 = 10,088 um2
Core at 1.3:1 on the grid         88.128 x 114.480 um (424 rows, 1.299:1)
Margin to the die                 2.16 um on each side
Die                               92.448 x 118.800 um (10,983 um2)
Cells after routing               56,456, 63.1% of the core (run T5)
================================  ==========================================

Records enter on the west edge near the spine and leave on the east edge.
Each lane's pipeline runs from west to east, the two lanes lie side by side,
and the parameter store runs along the north edge. The tile's power grid ends
in M6 straps, which are its supply pins.

11.2 Top
--------

The top's outline is derived from the tile's die, the SRAMs and its own
synthesized cells (run P7) in the following table. The first estimate
(16,000 cells and a 63 x 81 um tile) would have given 402 x 252 um.

================================  ==========================================
Quantity                          Value
================================  ==========================================
Width                             146.62 + 4 x 92.448 + 3 x 10 + 10
                                  = 556.41 um (channels 9.94 to 10.37 um)
Height                            2 x 118.80 + 40 + 2 x 35.08 = 347.76 um
Core                              556.416 x 347.760 um (1.600:1)
Die                               560.736 x 352.080 um (197,424 um2)
Tiles                             8 x 10,983 = 87,862 um2
SRAMs                             6 x 1,404.5 + 2 x 702.2 = 9,831 um2
Standard cells after synthesis    27,355 of 3,433 um2
Utilization                       101,126 / 193,499 = 52.3%
Cells after routing               35,031, 53.0% of the core (run P7)
================================  ==========================================

The width is set by the west region (section 11.3), the tile array and the
east strip for collection and the spike queue, and the height by the two tile
rows, the 40 um spine and two margins that bring the core to 1.6:1. The
channels between tiles are about 10 um, inside the specification's limit of
12 um. The spine carries the dispatch and result buses with their mid-spine
registers, the parameter bus, the write-back bus and the clock trunk. At its
busiest cross-section it carries 700 to 960 signals (eight dispatch buses of
65 wires, the parameter bus, the write-back bus, and scan and reset nets),
against 833 M4 and 625 M6 tracks (1,458 in all) in 40 um. North-row tiles are
placed R0 and south-row tiles MX, so that both face the spine with the edge
that carries their scan pins.

The register block's ports lie on the south edge (x = 116 to 137 um), but
the block itself is placed beside the parameter loader in the west region,
next to the spine (its registers' mean position is 94, 167 um in run P7).
Its 1,440 staging registers feed the loader's applied sets in the core
clock's cycle, while its ports are timed in the divided AXI clock, so the
distance to the south edge is covered on the slower side. A placement region
for the block along the south edge made global placement diverge (run P4).

11.3 West region and SRAMs
--------------------------

The SRAM sizes come from their LEF views: ``fakeram_256x128`` is
16.72 x 84 um and ``fakeram_256x64`` is 16.72 x 42 um. Every signal pin is an
M4 pin on the macro's west edge. The state SRAMs sit south of the spine and
the current SRAMs north of it, with their pins facing logic channels that
open onto the dispatch at the west end of the spine. The row FIFO SRAMs stand
at the west edge beside the row port. The width of the region, 146.62 um,
follows from the south half, where the four state SRAMs abreast take 66.9 um
and the row FIFO column 16.7 um, which leaves about 63 um for the logic
channels, the register block and the parameter loader.

SRAMs are placed R0 (pins facing west) or MY (pins facing east) only, so that
their M4 pins stay in the preferred direction of M4. Each SRAM input keeps
room for hold buffers.

11.4 Power grid
---------------

The tile's grid runs up to M6. The top's grid runs M7 straps over the tiles
and SRAMs, with M8 and M9 above, and joins the tiles on their M6 straps. The
static IR drop is held to 2% per rail in the top and 1% in the tile. The SRAMs
are taken at 3 mW per ``fakeram_256x128`` and 2 mW per ``fakeram_256x64``.

11.5 Clock tree
---------------

The clock enters at the south edge under the middle of the tile array and
rises through a channel to the spine. The tree builder makes the trunk from
the port to the first branch and the register tree below it, with the
divider's clock gate as one of its sinks and the AXI tree below that gate.
The tiles and SRAMs are taken off the tree while it is built. Each tile is
then fed from the trunk by a driver of its own, so that its pin leads the
top's registers by the tile's insertion delay, taken from the mean of the
minimum and maximum clock tree paths of its SS timing view. Each SRAM is fed
by a driver of its own from the register tree buffer whose arrival is
nearest below the registers' mean. Pins that arrive early are padded with
delay buffers.


12 Verification and sign-off
============================

12.1 Reference model and testbench
----------------------------------

The reference model (``model/``, Python) computes this specification bit for
bit, including the exp/log unit, the generators, rounding, saturation and the
order of draws. Its own test compares exp and log with double precision over
their whole input ranges against the bounds of section 4.4.

The self-checking testbench (``tb/``) drives the top's ports, checks every
spike word and end-of-step word and the final memory contents against the
model, and keeps the SRAM wrappers' assertions active in every run. Its runs
are selected with ``+test=NAME``, as listed in the following table.

================  ==========================================================
Run               Content
================  ==========================================================
workload          several steps of sustained traffic, the figures below,
                  activity for power
resets            each reset alone in mid-traffic, an access in the first
                  cycle after each reset
backpressure      row and spike port back-pressure, all-fire steps
tick_offsets      ticks at every offset around the end of a phase and
                  mid-phase
rows              row framing, ``row_last`` errors, FIFO wrap, rows around
                  a tick
params            staging, APPLY and RESEED around ticks and loads
window            memory window accesses while idle and while not idle
review_cases      the directed cases of the design review
arithmetic        exp and log arguments over the whole range and next to
                  rounding ties, on every lane, and w driven into saturation
                  both ways in both slots of every lane
================  ==========================================================

The bench prints the following figures. The first two are held to the
specification's limits.

=============================  ==========================================  =====
Figure                         Definition                                  Limit
=============================  ==========================================  =====
``FIGURE cycles_per_round``    mean spacing in cycles of consecutive       20
                               round starts within the update phases of
                               the sustained workload
``FIGURE latency_cycles``      largest latency (section 7.3) over all 16   40
                               lanes, both record types and all four sets
per-step overhead              cycles per step spent on row drain,         none
                               parameter load and the pipeline tail
=============================  ==========================================  =====

12.2 Sign-off
-------------

Each level is signed off with the ``signoff`` command, configured in
``signoff/`` with the specification's limits. The timing targets are given in
the following table.

===============================  ==========================================
Target                           Value
===============================  ==========================================
Clocks                           ``clk`` 1.25 ns (func) and 10 ns (shift),
                                 ``axi_clk`` 2.5 ns (func)
Corners                          SS (0.63 V, 100 C) and FF, setup and hold
                                 at both, every mode
Clock uncertainty                40 ps setup, 10 ps hold
On-chip variation                5% early and late, 10% on the SRAMs
Vt mix, every level              SLVT at most 35%, RVT at least 30% of
                                 standard cells
===============================  ==========================================

The project's own scripts cover what the command does not measure: a scan
shift simulation through every chain, a short four-state simulation in which
no control output is unknown after reset, flat timing across both levels, the
Vt mix of each level, utilization, channel widths, pin sides and macro
orientation.

The kit provides the SRAM macros with a typical-corner timing view only.
SRAM timing at the slow corner is therefore an estimate, made from the
typical view with a 10% derate, and every slow-corner figure on a path that
starts or ends at an SRAM is an estimate as well.
