INLAY-EEC interface
===================

This page gives everything that can be seen at the ports and registers of
``eec_top`` and of the hardened tile ``eec_tile``. The function behind the data
ports is defined in the specification. Times are given in cycles of ``clk``
(888.8 ps) unless another clock is named.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - synchronous reset of the ``clk`` domain, active low
   * - ``eq_valid``
     - in
     - 1
     - clk
     - a word is present on ``eq_data``
   * - ``eq_data``
     - in
     - 784
     - clk
     - 112 soft values of 7 bits, two's complement, sample i in bits
       7i+6:7i, sample 0 first in time
   * - ``fec_valid``
     - out
     - 1
     - clk
     - a word of decisions is present on ``fec_data``
   * - ``fec_data``
     - out
     - 224
     - clk
     - 112 Gray-coded decisions, sample i in bits 2i+1:2i
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - pclk
     - synchronous reset of the APB domain, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data, valid while ``pready`` is high in the access phase
   * - ``pready``
     - out
     - 1
     - pclk
     - ends the access phase
   * - ``pslverr``
     - out
     - 1
     - pclk
     - error response, valid with ``pready``
   * - ``test_mode``
     - in
     - 1
     - static
     - selects the test clocking of the APB domain
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 141
     - scan clocks
     - chain inputs, tile k's 16 chains at bits 16k+15:16k, the top's 13
       chains at bits 140:128
   * - ``scan_out``
     - out
     - 141
     - scan clocks
     - chain outputs, numbered as ``scan_in``
   * - ``scan_phase``
     - out
     - 1
     - clk
     - high while the shift phase counter is at phase 0

``test_mode`` and ``scan_en`` change only while ``clk`` is stopped (see
Test sequence below), so every timing mode holds them constant.

Equalizer and FEC ports
-----------------------

A word sampled with ``eq_valid`` high at rising edge n of ``clk`` is delivered on
``fec_data`` with ``fec_valid`` high after edge n+16, exactly. Words are never
reordered, merged or stalled, and gaps in ``eq_valid`` appear as gaps in
``fec_valid`` 16 cycles later. There is no backpressure. ``fec_data`` holds its
last value while ``fec_valid`` is low. Its value then carries no meaning and
must not be used.

Word index.
  The words accepted since the end of the last ``clk``-domain reset are numbered
  from 0. Sixteen consecutive words 16m to 16m+15 form epoch m. The adaptation
  schedule in the specification is stated in word indices, so it does not depend
  on gaps.

Effect of ``rst_n``.
  Let ``rst_n`` be sampled low at edges a to b and high at edges a-1 and b+1.
  Then:

  * every word sampled at edges a-14 to b+2 is dropped and never appears on
    ``fec_data``, and every word sampled at or before edge a-15 is delivered
    normally;
  * ``fec_valid`` is low after edges a+2 to b+18;
  * the first word that can be accepted is the one sampled at edge b+3, and it
    gets word index 0;
  * all ``clk``-domain state returns to its reset value: the adaptation state
    and its coefficient sets, the control register, the performance counters,
    the snapshot and the context of tile 0 (zero);
  * the APB domain is not reset, but the crossings are (below).

  ``eq_valid`` may stay high through a reset, since it is ignored there.

Tile ports
----------

``eec_tile`` is hardened once and placed eight times. Its ports are driven and
loaded only by the top's own registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - the tile's clock, from its own gate in the pocket
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the pocket's reset register
   * - ``blk_valid``
     - in
     - 1
     - a block is present on ``blk_data``
   * - ``blk_data``
     - in
     - 154
     - 22 soft values, position p in bits 7p+6:7p (positions 0 to 7 are context)
   * - ``coef_load``
     - in
     - 1
     - qualified by ``blk_valid``: this block and the following ones use the
       coefficient set now on ``coef_*``
   * - ``coef_c``
     - in
     - 8
     - whitening coefficient C, two's complement, c = C/128
   * - ``coef_slice``
     - in
     - 24
     - slicer thresholds T0, T1, T2 (8 bits each, two's complement, T0 in bits 7:0)
   * - ``coef_thresh``
     - in
     - 108
     - DFE thresholds Th(k, j) = Tj - cL(k), 9 bits each, at bits 9(3k+j)+8:9(3k+j)
   * - ``coef_level``
     - in
     - 32
     - cL(k) for k = 0 to 3, 8 bits each, two's complement, at bits 8k+7:8k
   * - ``coef_energy``
     - in
     - 20 x NUM_PATTERNS
     - pattern p's energies, Qfull(p) at bits 20p+9:20p and Qtrunc(p) at bits 20p+19:20p+10
   * - ``dec_valid``
     - out
     - 1
     - a block of decisions is present on ``dec_data``
   * - ``dec_data``
     - out
     - 28
     - decisions for positions 8 to 21, position 8+i in bits 2i+1:2i, Gray coded
   * - ``stat_flags``
     - out
     - 2
     - qualified by ``dec_valid``: bit 0 the block's tentative parity failed,
       bit 1 an event was flipped
   * - ``stat_vote_valid``
     - out
     - 1
     - the block's adaptation votes are present on ``stat_vote``
   * - ``stat_vote``
     - out
     - 20
     - votes Vc, Vt0, Vt1, Vt2, 5 bits each, two's complement, Vc in bits 4:0
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, already qualified by ``test_mode`` at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains of the tile

A block sampled with ``blk_valid`` high at edge n gives ``dec_valid`` high after
edge n+14 (tile latency 14) and ``stat_vote_valid`` high after edge n+7 (vote
latency 7). ``coef_c`` and ``coef_slice`` must hold the new set from the edge
that samples ``coef_load`` high until 10 edges later, and ``coef_thresh``,
``coef_level`` and ``coef_energy`` from two edges after that edge until 10 edges
after it, since the DFE's copy is the first to take them. The top changes them
only at epoch starts, which are at least 16 cycles apart unless a reset comes
between them, and after the tile's ``rst_n`` a block with ``coef_load`` may
follow the last load at any distance. The tile keeps its coefficient copies
through a reset without clearing them, so the first block after a reset must
carry ``coef_load``, which it does because word 0 starts an epoch. The tile
sizes its arithmetic for sets that the top derives: cL(k) within -48..48 and
Qfull and Qtrunc at most 448. While the tile's ``rst_n`` is low, ``dec_valid`` and
``stat_vote_valid`` are low after the next edge and every block in the tile is
dropped.

Register file
-------------

The register file is an APB3 slave on ``pclk``. Every register is 32 bits wide,
and bits that are not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - 31:0 identifier, 0x4545_4301
   * - 0x004
     - ``CTRL``
     - RW
     - clk
     - 0 ``freeze_c`` (0), 1 ``freeze_t`` (0), 15:8 ``step_c`` (0x10), 23:16 ``step_t`` (0x10)
   * - 0x008
     - ``COEF_C``
     - RW
     - clk
     - 7:0 C (0x00)
   * - 0x00C
     - ``COEF_T``
     - RW
     - clk
     - 7:0 T0 (0xE0, -32), 15:8 T1 (0x00), 23:16 T2 (0x20)
   * - 0x010
     - ``PERF_CLEAR``
     - WO
     - clk
     - a write of any value clears the four counters and the snapshot; reads return 0
   * - 0x014
     - ``CNT_BLOCKS``
     - RO
     - clk
     - a read takes a new snapshot of all four counters and returns this one
   * - 0x018
     - ``CNT_CORRECTED``
     - RO
     - clk
     - snapshot of the count of flipped events
   * - 0x01C
     - ``CNT_PARITY_FAIL``
     - RO
     - clk
     - snapshot of the count of blocks whose tentative parity failed
   * - 0x020
     - ``CNT_EVEN_FLIPS``
     - RO
     - clk
     - snapshot of the count of blocks whose parity passed and in which an even
       event was flipped
   * - 0x024
     - ``STATUS``
     - RO
     - pclk
     - 0 ``core_reset``: ``rst_n`` is asserted or the crossing has not yet
       been released after it

Reading ``COEF_C`` returns bits 15:8 of the live accumulator of C (that is,
Ac >> 8), and reading ``COEF_T`` those of At0 to At2. A write to ``COEF_C`` loads the accumulator
with C and a fraction of zero, and a write to ``COEF_T`` loads all three
threshold accumulators. The specification says from which word a written value is
used. Counters count delivered blocks only, saturate at 0xFFFF_FFFF, and are
cleared by ``rst_n`` and by ``PERF_CLEAR``. The snapshot holds the four counters
as they stood at one ``clk`` edge.

Access timing.
  An access to ``ID`` or ``STATUS`` completes in its first access-phase cycle with
  no wait state. An access to a ``clk``-domain register is carried across by a
  request and an acknowledge. It completes with wait states, at most 12
  ``pclk`` cycles after its access phase begins. A write is applied in the
  ``clk`` domain before ``pready`` rises, and a read returns a value taken in
  the ``clk`` domain after the access phase began.

Errors.
  ``pslverr`` is high with ``pready`` for an address above 0x027 (bits 1:0 are
  ignored, so 0x025 to 0x027 address ``STATUS``), for a write to a read-only
  register, and for any access to a ``clk``-domain register while
  ``STATUS.core_reset`` is 1. Such an access completes with no wait state,
  changes nothing and reads zero.

Requests that meet.
  * A snapshot and counter increments at the same edge: the snapshot holds the
    counts from before that edge's increments, and no increment is lost.
  * A ``PERF_CLEAR`` and increments at the same edge: the counters are zero
    after that edge, and the increments of that edge are lost.
  * A write to ``COEF_C`` or ``COEF_T`` and an adaptation step on the same
    accumulator at the same edge: the written value is kept and that step is
    lost.
  * A read of ``COEF_C`` or ``COEF_T`` at the edge of a step returns the value
    from before the step.
  * A write to ``CTRL`` while an epoch is being summed: the new freeze and
    step values apply to every step made after that edge.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - clk domain
     - APB domain
     - crossings
   * - ``rst_n``
     - all state reset (see above)
     - keeps its state, and ``STATUS.core_reset`` is 1 until the crossing is
       released
     - a ``clk``-domain access in flight is dropped and completes with
       ``pslverr``, unless the ``clk`` domain acknowledged it no later than
       the edge that samples ``rst_n`` low, in which case it may complete normally, a
       read with the value from before the reset; no write or read completes
       with stale data afterwards
   * - ``presetn``
     - keeps its state, and traffic, adaptation and counters run on
     - APB state reset, ``pready`` high and ``pslverr`` low at the next
       ``pclk`` edge
     - a write already passed to the ``clk`` domain may still take effect
       within 4 ``clk`` cycles of the ``pclk`` edge that samples ``presetn``
       low, and no write is applied after that

Each reset request is captured and carried to the other domain. Both ends of
every crossing are held in reset until both domains have seen the request, and
they are released only after both have left reset and the cleared request and
acknowledge bits have passed their synchronizers. A reset of any width, a single
cycle included, therefore has its full effect, and no write or read before it can
be replayed after it. The first access in the first ``pclk`` cycle after
``presetn`` rises is served normally. If it addresses a ``clk``-domain register,
it waits for the crossing's release and still meets the access timing above,
since ``presetn`` alone does not set ``core_reset``. An access that starts
before the crossing is released after ``rst_n`` completes with ``pslverr`` as
stated above, and you can poll ``STATUS`` to wait for the release.
``STATUS.core_reset`` reads 1 at most 4 ``pclk`` cycles after the ``clk`` edge
that samples ``rst_n`` low, since the request crosses a synchronizer, so start a
poll no earlier. The release takes at most 14 ``pclk`` cycles after ``rst_n``
rises, whatever the width of the reset, because a short reset must first cross
to the APB domain and back before the release can start.

The two resets may overlap, in either order. The ``clk`` domain keeps its
request until the APB domain has acknowledged it out of ``presetn``, and raises
it again if ``presetn`` clears that acknowledge before the ``clk`` end of the
crossing is released. A ``rst_n`` that is asserted during ``presetn`` (sampled
low by a ``clk`` edge no later than the last ``pclk`` edge that samples
``presetn`` low, whereas a later ``rst_n`` acts as one asserted after
``presetn``), or
before it while the ``clk`` end is still held, therefore has its full effect
once ``presetn`` rises. ``STATUS.core_reset`` then reads 1 in an access whose
setup phase is sampled by the first ``pclk`` edge that samples ``presetn`` high,
if the ``clk`` edge that samples ``rst_n`` low came at least four ``pclk``
cycles before that edge and ``presetn`` lasted three cycles or more, and in one
sampled two edges later at the latest otherwise. An access to a
``clk``-domain register that starts earlier waits and completes with
``pslverr``. The crossing is released at most 14 ``pclk`` cycles after the
later of the two resets rises.
The APB domain learns of the release of the ``clk`` end only through a
synchronizer, so ``STATUS.core_reset`` falls a few cycles after it, and a
``presetn`` asserted in those cycles acts as ``presetn`` alone.

Test modes
----------

The three modes are functional (``test_mode`` = 0, ``scan_en`` = 0), scan
shift (``test_mode`` = 1, ``scan_en`` = 1) and scan capture (``test_mode`` = 1,
``scan_en`` = 0).

In both test modes the APB domain runs on the top's gated ``clk`` instead of
``pclk``, and the tester holds ``psel`` and ``penable`` low and ``presetn``
high. ``pwrite``, ``paddr`` and ``pwdata`` then reach only the held request
registers, and the tester may drive them like the equalizer lanes.
``prdata``, ``pready`` and ``pslverr`` are held to an output budget of
2.0 ns against ``clk`` and carry no function.

In shift, a counter of eight phases on the free-running ``clk`` advances once
each ``clk`` cycle while ``scan_en`` and ``test_mode`` are both high, and holds
otherwise. Tile k shifts on the ``clk`` pulses in which the counter is at phase
k, and the top's own chains on phase 0. ``rst_n`` sets the counter to phase 0,
and ``scan_phase`` is high while it is at phase 0. Scan data for tile k's chains
is therefore launched and captured on pulses 8i+k+1 of a load, counted from 1,
and the top's with tile 0's.

In shift the registers behind the equalizer, FEC and APB data ports move only
on the top's pulses at phase 0, and the budgets of these ports count from those
pulses. ``rst_n`` and ``scan_phase`` are still timed against every ``clk``
edge, because the first reset register and the phase counter run on the
free-running ``clk``.

The tester drives and strobes the ports in shift by the budgets below. Each
budget counts from the clock pin of the register that is nearest the mean
arrival of its clock at the top (the reference register), so a port budget
does not change when the tree does. The tester changes ``scan_in`` of tile
k's chains within 2.0 ns after a pulse of phase k and holds it until the next
one, and it strobes ``scan_out`` in the 2.0 ns before a pulse of phase k. A tile's chain heads are clocked about 240 ps (SS) after the
tile's clock pin, so a minimum input delay of 0 leaves the top to add the hold
delay between ``scan_in`` and the tile.

.. list-table::
   :header-rows: 1

   * - ports
     - clock in shift
     - maximum delay
     - minimum delay
     - reason
   * - ``scan_in[16k+15:16k]``, input
     - ``scan_clk_tile``\ k, pulse 8i+k+1
     - 2.0 ns
     - 0
     - tile k's chains shift only in phase k, once in 7.1 ns
   * - ``scan_out[16k+15:16k]``, output
     - ``scan_clk_tile``\ k
     - 2.0 ns
     - 0
     - strobed 2.0 ns before the next pulse of phase k
   * - ``scan_in[140:128]``, input
     - ``scan_clk_top``, pulse 8i+1
     - 2.0 ns
     - 0
     - the top's chains shift with tile 0, in phase 0
   * - ``scan_out[140:128]``, output
     - ``scan_clk_top``
     - 2.0 ns
     - 0
     - as for the tiles' chains
   * - ``scan_phase``, output
     - ``clk``
     - 490 ps
     - 0
     - the phase counter runs on the free-running ``clk``, and the tester
       reads the flag at every ``clk`` pulse
   * - ``rst_n``, input
     - ``clk``
     - 400 ps
     - 0
     - the first reset register runs on the free-running ``clk``
   * - ``eq_valid``, ``eq_data``, ``pwrite``, ``paddr``, ``pwdata``, inputs
     - ``scan_clk_top``
     - 400 ps
     - 0
     - the registers behind them shift in phase 0
   * - ``fec_valid``, ``fec_data``, outputs
     - ``scan_clk_top``
     - 490 ps
     - 0
     - as the inputs
   * - ``prdata``, ``pready``, ``pslverr``, outputs
     - ``clk``
     - 2.0 ns (bound)
     - 0
     - no function in the test modes, strobed 2.0 ns after the ``clk`` pulse
   * - ``test_mode``, ``scan_en``
     - none
     - static
     - static
     - changed only while ``clk`` is stopped, and held at 1 in shift

Test sequence
~~~~~~~~~~~~~

1. Stop ``clk`` and ``pclk``. Set ``test_mode`` to 1 and ``scan_en`` to 1.
   The APB clock mux is not glitch-free, so ``pclk`` must be stopped whenever
   ``test_mode`` changes.
2. Give 8 x L pulses on ``clk`` to load L bits into every chain.
3. Stop ``clk``. Set ``scan_en`` to 0.
4. Give the capture pulses at 888.8 ps.
5. Stop ``clk``. Set ``scan_en`` to 1 and unload with 8 x L pulses, which also
   loads the next pattern.
6. To return to functional mode, stop ``clk`` and ``pclk``, set ``scan_en``
   and then ``test_mode`` to 0, start both clocks, and reset with ``rst_n`` and
   ``presetn`` before traffic.

Because the counter holds in capture, every load and unload of 8 x L pulses
starts and ends at phase 0. Check ``scan_phase`` before a load if the sequence
was broken off.
