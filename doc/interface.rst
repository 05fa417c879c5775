..
   ============================================================================
   interface.rst : ports, registers and data layouts
   ============================================================================

=================================
Neuron update engine: interface
=================================

This document gives what is seen at the ports of ``neuron_engine`` and
``neuron_tile`` and in the register block. The function behind them (update
rules, schedule, latency, clocks and resets) is in the specification
(*Neuron update engine: specification*), referred to here as "specification,
section N".


1 Top-level ports
=================

1.1 Port list
-------------

The ports of ``neuron_engine`` are listed in the following table, in the
order of the module header.

=====================  =====  =====  =====  ===========================
Port                   Dir    Width  Edge   Clock
=====================  =====  =====  =====  ===========================
``clk``                in     1      south
``rst_n``              in     1      south  asynchronous
``axi_rst_n``          in     1      south  asynchronous
``row_valid``          in     1      west   ``clk``
``row_ready``          out    1      west   ``clk``
``row_data``           in     64     west   ``clk``
``row_last``           in     1      west   ``clk``
``step_tick``          in     1      west   ``clk``
``spike_valid``        out    1      east   ``clk``
``spike_ready``        in     1      east   ``clk``
``spike_data``         out    32     east   ``clk``
``s_axi_awvalid``      in     1      south  ``axi_clk``
``s_axi_awready``      out    1      south  ``axi_clk``
``s_axi_awaddr``       in     12     south  ``axi_clk``
``s_axi_wvalid``       in     1      south  ``axi_clk``
``s_axi_wready``       out    1      south  ``axi_clk``
``s_axi_wdata``        in     32     south  ``axi_clk``
``s_axi_wstrb``        in     4      south  ``axi_clk``
``s_axi_bvalid``       out    1      south  ``axi_clk``
``s_axi_bready``       in     1      south  ``axi_clk``
``s_axi_bresp``        out    2      south  ``axi_clk``
``s_axi_arvalid``      in     1      south  ``axi_clk``
``s_axi_arready``      out    1      south  ``axi_clk``
``s_axi_araddr``       in     12     south  ``axi_clk``
``s_axi_rvalid``       out    1      south  ``axi_clk``
``s_axi_rready``       in     1      south  ``axi_clk``
``s_axi_rdata``        out    32     south  ``axi_clk``
``s_axi_rresp``        out    2      south  ``axi_clk``
``axi_phase``          out    1      south  ``clk``
``scan_en``            in     1      south  ``clk``
``test_mode``          in     1      south  static
``scan_in``            in     16     south  ``clk`` (shift)
``scan_out``           out    16     south  ``clk`` (shift)
=====================  =====  =====  =====  ===========================

In the RTL, ``scan_in[2t+1:2t]`` feeds the scan inputs of tile t and
``scan_out`` is tied to 0. The chains are stitched after synthesis, as the
specification's section on modes describes, and ``scan_out[i]`` then ends
chain i. ``test_mode`` is held constant in
each mode.

1.2 Timing budgets
------------------

The port budgets are the specification's limits, given in the following
table. A budget is the external part of the clock period, measured from the
mean clock arrival at the block's port registers. The minimum external delay
is 0 for every port. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output drives 5 fF.

=================  =====  ============  ==============  ===============
Ports              Mode   Clock         Input budget    Output budget
=================  =====  ============  ==============  ===============
``row_*``          func   ``clk``       500 ps          500 ps
``step_tick``      func   ``clk``       500 ps
``spike_*``        func   ``clk``       625 ps          625 ps
``s_axi_*``        func   ``axi_clk``   1,100 ps        1,100 ps
``axi_phase``      func   ``clk``                       625 ps
``scan_*``         shift  ``clk``       2,500 ps        2,500 ps
=================  =====  ============  ==============  ===============

``rst_n`` and ``axi_rst_n`` are asynchronous. Their paths to the reset
synchronisers are bounded at 1.25 ns.

1.3 AXI clock at the boundary
-----------------------------

Every ``s_axi_*`` port is timed on ``axi_clk``, which rises at every second
rising edge of ``clk`` and is high for half a ``clk`` period
(specification, section 10.1). The AXI master runs on ``clk`` and takes the
phase from ``axi_phase``. It samples the block's outputs and launches its own
inputs only at a rising edge of ``clk`` that ends a cycle in which
``axi_phase`` is 1, which is a rising edge of ``axi_clk``.


2 Row port
==========

2.1 Row format
--------------

A beat is transferred at a rising edge of ``clk`` at which ``row_valid`` and
``row_ready`` are both 1. A row is one header beat followed by N weight beats
(N = 1 to 256), all on ``row_data[63:0]``. The header is laid out as in the
following table.

=======  ======================================================
Bits     Field
=======  ======================================================
7:0      F, the first current word of the row (0 to 255)
15:8     N - 1
63:16    ignored
=======  ======================================================

Weight beat i (0 to N-1) targets next-step current word (F + i) mod 256. It
carries four s3.12 weights, the weight for slot j (neuron 4 * word + j) in
bits [16j+15:16j]. The accumulation is given in specification, section 5.3.

2.2 Framing check
-----------------

``row_last`` must be 1 on the N-th weight beat and 0 on every other beat of
the row, the header included. Framing always follows the count in the header,
so the beat after the N-th weight beat is taken as the next header whatever
``row_last`` says. A row on which ``row_last`` disagrees with the count in one
or more beats increments ROW_ERRORS once and sets STATUS.ROW_ERROR, and it is
still accumulated.

2.3 Flow control
----------------

Beats wait in a FIFO of 512 entries. Beats, header beats included, are
accumulated at most one every two cycles. While beats arrive in every cycle,
a read that meets a write on the same FIFO macro waits one cycle, so the
rate can fall to one beat every three cycles. ``row_ready`` can be 0 in any
cycle, and the source holds the beat
until it is taken. It is 0 while the FIFO is full and while the core is in
reset or clearing its current memories after a reset.

2.4 Rows and ticks
------------------

A row belongs to the step in which its header is accepted. The header belongs
to the phase started by the first tick sampled at or after the edge at which
the header is accepted, counting only ticks that are not overruns. A header
accepted in the same cycle as a tick therefore belongs to the phase that this
tick starts. That phase waits for the last beat of every row that belongs to
it, even when those beats arrive after the tick. Beats of a later row may
enter the FIFO meanwhile. They are accumulated after the swap, into the new
next-step memory.


3 Step tick
===========

Every rising edge of ``clk`` at which ``step_tick`` is 1 is one tick, so a
level held for k cycles gives k ticks. Ticks are taken only while the core is
out of reset and its post-reset clear is done (section 8). Other ticks are
ignored and counted nowhere.

A tick is pending from the edge at which it is sampled until the edge S at
which its phase starts (specification, section 8). A tick sampled while
another is pending is an overrun. It increments OVERRUNS, sets
STATUS.OVERRUN and starts no phase. A tick sampled at the edge S of the
pending tick is not an overrun and becomes the new pending tick.


4 Spike port
============

A word is transferred at a rising edge of ``clk`` at which ``spike_valid``
and ``spike_ready`` are both 1. The port carries two kinds of word, laid out
as in the following table.

=======  =================================  ==================================
Bits     Spike word                         End-of-step word
=======  =================================  ==================================
31       0                                  1
30:11    step number                        step number
10:0     bit 10 is 0, bits 9:0 hold the     count of spike words in the step
         neuron index (0 to 1023)           (0 to 1024)
=======  =================================  ==================================

The step number is the number of the phase that produced the word, modulo
2^20. The first phase after a core reset is step 0. Within a step the spike
words come in index order, and the end-of-step word follows the last of them.
Every phase sends an end-of-step word, also when no record fires.

Back-pressure on ``spike_ready`` never loses or reorders a word. It pauses
issue in whole rounds (specification, section 7.1). The latency from a
record's read to its spike word is given in specification, section 7.3.


5 Register block
================

5.1 Protocol
------------

The register block is an AXI4-Lite slave on ``axi_clk`` with a 12-bit byte
address and 32-bit data. Address bits 1:0 are ignored. The responses are
OKAY (``2'b00``) and SLVERR (``2'b10``). SLVERR is given only by a refused
memory window access (section 5.5), and the read data of an SLVERR response
carries no meaning.

The write address and write data may arrive in either order or together. A
write is complete when both have been accepted, and a read when its address
has been accepted. Accesses are served one at a time in the order in which
they become complete. When a read and a write become complete in the same
cycle, the write is served first, so the read returns the value after the
write. The order of the two responses is then free.

``s_axi_awready`` is 0 from an accepted write address until its write has
been answered, and ``s_axi_wready`` likewise from accepted write data. All
three ready outputs are 0 from the edge at which an access becomes complete
until its response has been taken. Otherwise they are 1 while the block is
out of reset, so a read can complete and be answered while a write waits for
its other half.

A write to a read-write register keeps the bytes whose ``s_axi_wstrb`` bit
is 0. A write of 1 to a W1C bit clears it only in a byte whose strobe is 1.
COMMAND and the commit of WIN_DATA3 act on any write, whatever the strobes.
Writes to read-only registers are ignored. Addresses that are not listed
read 0, ignore writes and answer OKAY.

5.2 Register map
----------------

The registers are listed in the following table. The domain column names the
reset that returns a register to its reset value.

======================  ===========  ======  ==========  ======  ======================================
Address                 Name         Access  Reset       Domain  Content
======================  ===========  ======  ==========  ======  ======================================
0x000                   ID           RO      0x4E554501          block identifier
0x004                   COMMAND      WO                          [0] APPLY, [1] RESEED, reads 0
0x008                   STATUS       RO/W1C              core    section 5.3
0x00C                   STEP         RO      0           core    [19:0] phases started since the core
                                                                 reset
0x010                   OVERRUNS     RO      0           core    [15:0] overrun ticks, saturating
0x014                   ROW_ERRORS   RO      0           core    [15:0] rows with a ``row_last``
                                                                 mismatch, saturating
0x018                   SPIKES       RO      0           core    [31:0] spike words sent, end-of-step
                                                                 words excluded, wrapping
0x020                   SEED_LO      RW      0x00000001  AXI     seed bits 31:0
0x024                   SEED_HI      RW      0           AXI     seed bits 63:32
0x030                   WIN_ADDR     RW      0           AXI     [9:0] index, [12] target, other bits
                                                                 read 0
0x040                   WIN_DATA0    RW      0           AXI     window data bits 31:0
0x044                   WIN_DATA1    RW      0           AXI     window data bits 63:32
0x048                   WIN_DATA2    RW      0           AXI     window data bits 95:64
0x04C                   WIN_DATA3    RW      0           AXI     window data bits 127:96
0x100 + 0x40 p + 4 w    STAGE p.w    RW      0           AXI     staging set p, word w (0 to 8)
0x200 + 0x40 p + 4 w    APPLIED p.w  RO      0           core    applied set p, word w (0 to 8)
======================  ===========  ======  ==========  ======  ======================================

STEP reads 1 while the first phase after a core reset runs, so during a phase
it is one more than the step number in that phase's words. A spike word is
counted in SPIKES in the cycle after it is transferred on the spike port. In STAGE and
APPLIED, the reserved bits 31:16 of word 8 read 0 and are not stored.

5.3 Status
----------

The bits of STATUS are given in the following table. Bits not listed read 0.

=====  ==============  ======  ==============================================
Bit    Name            Access  Set while or when
=====  ==============  ======  ==============================================
0      IDLE            RO      the core is idle as defined in section 5.5
1      PHASE           RO      a phase is running
2      TICK_PENDING    RO      a tick is pending
3      LOAD_DUE        RO      a parameter or seed load is due or running
4      CORE_RESET      RO      the core is in reset or clearing its current
                               memories after the reset
8      OVERRUN         W1C     a tick was an overrun
9      ROW_ERROR       W1C     a row failed the framing check
=====  ==============  ======  ==============================================

When a W1C write and a new event of the same flag fall in one cycle, the flag
stays set.

5.4 Commands and parameter sets
-------------------------------

The host writes coefficient sets into STAGE, which the core never reads. A
COMMAND write with APPLY copies all four staging sets into the applied sets
in one cycle and marks a parameter load due. A COMMAND write with RESEED
marks a seed load due, with the lane seeds made from SEED_HI and SEED_LO as
they stand when the RESEED takes effect. Both bits may be set in one write. The loads
run between phases (specification, section 9).

A COMMAND write that sets APPLY or RESEED is held while the core is in reset
(not during its post-reset clear) or a load is running. Its write response waits, and it takes effect when the
reset and the load have ended. Because its response is outstanding, the block
accepts no other access meanwhile. While a load is only due, an APPLY takes
effect at once and the load sends the new values. APPLIED shows the applied
sets at all times. The tiles keep their own copies, so an APPLY during a phase
does not change that phase.

5.5 Memory window
-----------------

The host reads and writes records and next-step currents through WIN_ADDR and
WIN_DATA0 to WIN_DATA3. WIN_ADDR[12] selects the target: 0 selects record
index WIN_ADDR[9:0], and 1 selects next-step current word WIN_ADDR[7:0]
(bits 9:8 are ignored). WIN_DATAk holds bits [32k+31:32k] of the 128-bit word.
The index increments modulo 1024.

* Writes. WIN_DATA0 to WIN_DATA2 are plain registers. A write to WIN_DATA3
  stores it and commits {WIN_DATA3, WIN_DATA2, WIN_DATA1, WIN_DATA0} to the
  target, then increments the index.
* Reads. The WIN_DATA registers are also the read buffer. A read of
  WIN_DATA0 fetches the target word into all four and returns its bits 31:0.
  Reads of WIN_DATA1 to WIN_DATA3 return the registers as they stand, and a
  read of WIN_DATA3 increments the index. These three reads never access the
  core and always answer OKAY.

A commit or fetch is served only while the core is idle, that is out of
reset, with its post-reset clear done, no phase running, no write-back in
flight, no parameter or seed load due or running, and no row beat waiting in
the FIFO or being accumulated. Otherwise it answers SLVERR and nothing is
committed or fetched: a refused fetch returns 0 and leaves the four registers
as they were, a refused commit still stores the written value in WIN_DATA3,
and the index keeps its value. An accepted
commit or fetch delays a phase start and row accumulation until it has
finished.


6 Data layouts
==============

6.1 Coefficient set
-------------------

A coefficient set is nine 32-bit words, laid out as in the following table.
The meaning of each field is given in specification, section 3.1.

====  =====  ============  ========
Word  Bits   Field         Format
====  =====  ============  ========
0     31:0   ``E_L``       s16.15
1     31:0   ``V_T``       s16.15
2     31:0   ``V_peak``    s16.15
3     31:0   ``V_reset``   s16.15
4     31:0   ``b``         s16.15
5     15:0   ``inv_dT``    s3.12
5     31:16  ``g_exp``     s3.12
6     15:0   ``g_leak``    s3.12
6     31:16  ``g_in``      s3.12
7     15:0   ``a_w``       s3.12
7     31:16  ``d_w``       s3.12
8     15:0   ``mean``      s11.4
8     31:16  reserved      reads 0
====  =====  ============  ========

6.2 State record
----------------

A record is 128 bits, laid out as in the following table for both types.

=======  ==========================  ==============================
Bits     AdEx neuron (type 0)        Poisson source (type 1)
=======  ==========================  ==============================
31:0     V, s16.15                   T, remaining interval, s16.15
                                     steps
63:32    w, s16.15                   carried unchanged
65:64    coefficient set index       coefficient set index
66       type = 0                    type = 1
127:67   reserved, written back 0    reserved, written back 0
=======  ==========================  ==============================

6.3 Current word
----------------

A current word holds four s16.15 input currents. Bits [32j+31:32j] of word k
are the current of neuron 4k + j.


7 Tile ports
============

7.1 Port list
-------------

The ports of ``neuron_tile`` (``LANES`` = 2) are listed in the following
table. Every input is registered next to its pin and every output comes from
a register.

===================  =====  =====  ==========================================
Port                 Dir    Width  Edge
===================  =====  =====  ==========================================
``clk``              in     1      west
``rst_n``            in     1      west, synchronous, active low
``rec_in_valid``     in     1      west
``rec_in_data``      in     64     west
``param_valid``      in     1      west
``param_addr``       in     7      west
``param_data``       in     32     west
``rec_out_valid``    out    1      east
``rec_out_data``     out    64     east
``scan_en``          in     1      spine side
``test_mode``        in     1      spine side
``scan_in``          in     2      spine side
``scan_out``         out    2      spine side
===================  =====  =====  ==========================================

7.2 Record beats
----------------

A record enters as two beats on consecutive cycles with ``rec_in_valid`` = 1,
and its result leaves as two beats on consecutive cycles with
``rec_out_valid`` = 1. Beat 0 of the
result leaves exactly 32 cycles after beat 0 of the record entered, counted
pin to pin. The beats are laid out as in the following table.

=======  ===============  =========================  ================
Beat     Bits             Record in                  Result out
=======  ===============  =========================  ================
0        31:0             V or T                     V' or T'
0        33:32            set index                  set index
0        34               type                       type
0        35               lane within the tile       spike
0        63:36            0                          0
1        31:0             I                          0
1        63:32            w                          w'
=======  ===============  =========================  ================

7.3 Parameter bus
-----------------

The parameter bus carries one word per cycle with ``param_valid`` = 1, and
only between phases. ``param_addr`` is decoded as in the following table.

===========  ==========  ====================================================
param_addr   Write       Fields
===========  ==========  ====================================================
[6] = 0      set word    set = [5:4], word = [3:0] (0 to 8)
[6] = 1      seed half   lane = [1], half = [0] (0: bits 31:0, 1: bits 63:32)
===========  ==========  ====================================================

The write of a seed's high half loads the lane's generator with
{high, low}. The top broadcasts set words to all eight tiles and writes seeds
to one tile at a time through that tile's own ``param_valid``.


8 Resets at the ports
=====================

No port accepts a transfer while the logic behind it is in reset. The
following table gives what the ports do while each domain is in reset alone.
The internal effect of each reset is given in specification, section 10.4.

================  ===========================================  ============================
Port              Core reset alone                             AXI reset alone
================  ===========================================  ============================
row port          ``row_ready`` 0 until the current memories   unaffected
                  are cleared
``step_tick``     ignored until the clear is done              unaffected
spike port        ``spike_valid`` 0, queued words are lost     unaffected
AXI slave         handshakes complete, window accesses answer  no handshake completes, all
                  SLVERR, COMMAND writes with APPLY or         ready and valid outputs 0
                  RESEED are held, core registers read their
                  reset values
``axi_phase``     runs                                         runs
================  ===========================================  ============================

While both domains are in reset, the divider holds its clock gate open, so
``axi_clk`` runs at the core rate and the register block takes its
synchronous reset. ``axi_phase`` is then 1.

``rst_n`` and ``axi_rst_n`` are each held low for at least 4 ``clk``
cycles. A shorter pulse is not allowed.

A domain leaves reset on the fourth edge of its own clock after its port is
released, or the fifth if the release falls within the setup window of the
synchroniser's first stage. The first access after each reset is then
handled as follows.

* After a core reset, the core clears both current memories (256 cycles)
  and loads zero coefficient sets and the lane seeds into every tile. The
  clear ends at the edge at which STATUS.CORE_RESET falls. A tick sampled at
  that edge or later is taken, and ``row_ready`` rises one edge later. The
  first tick taken starts its phase (step 0) once the post-reset load has
  finished. Window accesses answer SLVERR until the core is idle.
* After an AXI reset, the AXI outputs are 0 from the third ``axi_clk`` edge
  after ``axi_rst_n`` falls. The ready outputs rise at the fifth ``axi_clk``
  edge after its release (the sixth if the release falls within the setup
  window), so the first access is accepted at the next edge. It is served
  with the reset values of section 5.2. An APPLY before the staging sets are
  written again applies zero sets.


9 Concurrent requests
=====================

Where two requests can meet on one register, memory or resource, the outcome
is given in the following table. "Within one ``axi_clk`` period" means within
two ``clk`` cycles of the ``axi_clk`` edge at which the AXI access becomes
complete. For a read that becomes complete in the same cycle as a write, and
is therefore served after it, the band counts from the ``axi_clk`` edge at
which ``s_axi_bvalid`` rises for that write. Outside that band the earlier
request is served first.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A tick while another is pending
     - Overrun (section 3). No phase is started and row membership is
       unchanged.
   * - A tick at the edge at which the pending tick starts its phase
     - The new tick becomes pending. It is not an overrun.
   * - A tick during a core reset or the post-reset clear
     - Ignored and not counted.
   * - A row header and a tick in the same cycle
     - The row belongs to the phase that the tick starts (section 2.4).
   * - A row whose header was accepted before the tick, with beats after it
     - The phase waits for the row's last beat, then swaps and starts.
   * - A row whose header is accepted after the tick, before the swap
     - Its beats wait in the FIFO and are accumulated after the swap into the
       new next-step memory.
   * - Two rows that target the same current word
     - Accumulated in the order received, each addition saturating.
   * - An AXI read and write of one register completing in one cycle
     - The write is served first and the read returns the value after it.
   * - A read of WIN_DATA0 and a write of WIN_DATA3 completing in one cycle
     - The commit is served first and increments the index, then the fetch
       reads the word at the new index.
   * - A W1C write of STATUS and a new overrun or row error in one cycle
     - The flag stays set and the counter counts the event.
   * - APPLY or RESEED while a parameter or seed load is running
     - Held, with the write response waiting, until the load ends. It then
       takes effect and a further load becomes due.
   * - APPLY while a load is due but not yet running
     - The applied sets change at once and the load sends the new values.
   * - APPLY or RESEED and a phase start within one ``axi_clk`` period
     - The order is free. Either the phase runs on the tiles' present copies
       and the load follows it, or the load runs first and the phase waits.
   * - APPLY during a phase
     - APPLIED changes at once. The phase keeps the tiles' copies and the
       load runs after its last write-back.
   * - A window commit or fetch while the core is not idle
     - SLVERR, with no effect (section 5.5).
   * - A window commit or fetch and a tick or the first beat of a row within
       one ``axi_clk`` period
     - The order is free. Either the access is served with OKAY and the
       phase or the row waits for it, or the access answers SLVERR and has
       no effect.
   * - A row that arrives during an accepted window access
     - Its beats enter the FIFO while there is room. Accumulation waits until
       the access has finished, so the window's write is never overwritten.
   * - A tick during an accepted window access
     - The tick is pending and the phase waits until the access has
       finished.
   * - A core reset during an accepted window access
     - Either the access completes with OKAY before the reset takes effect,
       or it answers SLVERR with no effect. A word is never partly written.
   * - An AXI reset during an accepted window commit
     - The commit either completes in full or has no effect. No response is
       given, because the channel state is reset.
   * - A core reset during a phase
     - Specification, section 10.4. Every record keeps its old value or
       holds its complete update.
   * - Each reset alone, and the first access after it
     - Section 8.
