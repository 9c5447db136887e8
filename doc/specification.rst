INLAY-EEC specification
=======================

INLAY-EEC is the error-event post-filter for one PAM4 tributary of an 800G
coherent DSP. It takes 112 soft values of 7 bits a cycle from the equalizer and
gives the FEC decoder 112 two-bit decisions a cycle, 16 cycles later. Eight
identical tiles each filter one block of 14 new samples a cycle, which gives
8 x 14 x 1.125 = 126 GBd against the 118 GBd that the tributary needs. The top
forms the blocks, adapts the coefficients by sign-LMS, counts corrections and
holds the APB register file.

The ports and registers are given in the interface description. This page
defines the function bit-exactly, and the Python reference model in ``model/``
follows it line by line.

Numbers
-------

All values are integers in two's complement. ``a >> b`` is an arithmetic shift
right (rounding down), and ``rnd7(x)`` is ``(x + 64) >> 7``. ``sat8(x)`` clips x to
-128..127. ``sgn(x)`` is +1, 0 or -1.

.. list-table::
   :header-rows: 1

   * - symbol
     - meaning
     - range
   * - y
     - soft value from the equalizer
     - -64..63
   * - d
     - decision, the index of the PAM4 level
     - 0..3
   * - L(d)
     - level of decision d: -48, -16, +16, +48
     -
   * - G(d)
     - Gray code of d: 00, 01, 11, 10 (bit 1 = d[1], bit 0 = d[1] xor d[0])
     -
   * - C
     - whitening coefficient, c = C/128
     - -128..127
   * - T0, T1, T2
     - slicer thresholds
     - -128..127

Because the Gray code of d has the parity of d's low bit, a change of one
level at one symbol flips the parity of the block once.

Blocks
------

Each valid word carries samples s[0] to s[111]. Tile k gets block k, whose
positions 0 to 21 hold

* y[p] = s[14k - 8 + p] for k > 0,
* y[p] = s_prev[104 + p] for k = 0 and p < 8, from the last valid word before,
  and s[p - 8] for p >= 8.

The context s_prev is zero after a ``clk``-domain reset. Positions 8 to 21 are
the block's new samples, and tile k's decisions for them are fec samples 14k to
14k+13. The framer gives every group of 14 new samples even parity over its 28
Gray-coded bits, so each block carries exactly one parity group.

Tile function
-------------

The tile works on one block with one coefficient set (C, T, Th, cL, Qfull,
Qtrunc), which is the set in force for the block's word (see Adaptation).

Whitening, for p = 1..21::

    w[p] = sat8(y[p] - rnd7(C * y[p-1]))

Position 0 has no previous sample and no w.

Slicing and DFE.
  The first decision slices the raw soft value, ``d[0] = [y[0] >= T0] + [y[0] >= T1]
  + [y[0] >= T2]``. For p = 1..21 and each previous decision k::

      cL(k)   = rnd7(C * L(k))
      Th(k,j) = Tj - cL(k)
      D(p,k)  = [w[p] >= Th(k,0)] + [w[p] >= Th(k,1)] + [w[p] >= Th(k,2)]

  and the tentative decision is ``d[p] = D(p, d[p-1])``. The 21 maps D(p, .)
  are composed as a prefix network, so no decision waits for its predecessor.

Error, for p = 1..21::

    e[p] = w[p] - L(d[p]) + cL(d[p-1])

Matched filter, for p = 8..21::

    f[p]  = e[p] - rnd7(C * e[p+1])     (p < 21)
    f[21] = e[21]

A block has no sample after position 21, so f[21] leaves out the tail.

Parity.
  P = xor of the low bits of d[8] to d[21]. The block's parity fails when P = 1.

Patterns.
  Events are drawn from a fixed table, of which the first ``NUM_PATTERNS`` are
  scored (4 in this design):

  .. list-table::
     :header-rows: 1

     * - p
       - taps
       - length
       - R1(p)
       - parity
     * - 0
       - +1
       - 1
       - 0
       - odd
     * - 1
       - +1 +1
       - 2
       - 1
       - even
     * - 2
       - +1 -1
       - 2
       - -1
       - even
     * - 3
       - +1 +1 +1
       - 3
       - 2
       - odd
     * - 4
       - +1 -1 +1
       - 3
       - -2
       - odd
     * - 5
       - +1 +1 +1 +1
       - 4
       - 3
       - even
     * - 6
       - +1 +1 -1
       - 3
       - 0
       - odd
     * - 7
       - +1 -1 +1 -1
       - 4
       - -3
       - even

  R1 is the sum of products of neighbouring taps. Each pattern is scored with
  both signs, so a position has 2 x NUM_PATTERNS candidates, numbered
  k = 2p for sign +1 and k = 2p+1 for sign -1.

Energies.
  With n(p) the pattern's length::

      E(p)      = n(p) * (16384 + C*C) - 256 * C * R1(p)
      Qfull(p)  = (E(p) + 256) >> 9
      Qtrunc(p) = (E(p) - C*C + 256) >> 9

  This is 32 times the energy of the event after the whitening filter
  [1, -c], in units of the level step. Qtrunc leaves out the last term, which
  would fall on position 22.

Metric.
  A candidate (p, sign, start position s) covers positions s to s+n(p)-1 and
  exists for s = 8..21 with s + n(p) - 1 <= 21. Its correlation and metric are::

      S = sum over j of tap(p, j) * f[s + j]
      M = 2 * sign * S - Q

  with Q = Qtrunc(p) if the event ends at position 21 and Qfull(p) otherwise.

Eligibility.
  A candidate is eligible when

  * its parity (odd or even, from the table) is odd if the block's parity fails
    and even if it passes, and
  * every decision that it changes stays a level, that is,
    ``0 <= d[s+j] + sign * tap(p, j) <= 3`` for all j.

Selection.
  The winner is the eligible candidate with the largest M. On equal M the lower
  start position wins, and then the lower k. The winner is flipped as follows.

  * Parity failing: the winner is flipped whatever the sign of M.
  * Parity passing: the winner is flipped only if M > 0.
  * No eligible candidate: nothing is flipped.

  Flipping adds sign x tap to each decision that the event covers. An event never
  reaches outside positions 8 to 21, so an error event that crosses a block
  boundary is not scored as one event. Each block can mend only the part that it
  holds, and only when that part is itself one of the patterns.

  Pattern 0 is scored with both signs, and every decision can move one level in
  at least one direction, so a block whose parity fails always has an eligible
  candidate and always gets a flip.

Output.
  The decisions d[8] to d[21] after the flip are sent Gray coded. The tile also
  reports two flags for the block: the parity failed (P = 1) and an event was
  flipped.

Votes.
  For the adaptation, each block gives four votes over its new positions
  p = 8..21, from the tentative decisions::

      Vc  = sum of sgn(e[p]) * sgn(e[p-1])
      Vtj = sum of sgn(e[p] - (Tj - Tj0)) over the p with d[p] = j or d[p] = j+1

  where Tj is the block's own threshold and Tj0 its reset value (-32, 0 and
  32). Each vote lies in -14..14. Vc is positive while the residual noise is
  still positively correlated, that is, while c is below the noise's own
  correlation. Vtj is positive while the errors of the samples decided on
  either side of Tj lie mostly above Tj - Tj0, so each threshold settles
  between its two clusters and follows them as they move (offset, gain or
  drift).

Adaptation
----------

The adaptation sums the votes of accepted words only, from word index 0 after
a reset. The top holds four accumulators of 16 bits (8 integer and 8 fraction bits):
Ac for C and At0 to At2 for the thresholds. C = Ac >> 8 and Tj = Atj >> 8.
At reset Ac is 0 and At0, At1, At2 are -32, 0 and 32 times 256.

Epoch steps.
  When the votes of all 16 words of epoch m have been summed over the eight
  tiles (sums of up to 16 x 8 x 14 in magnitude), each accumulator steps once::

      Ac  = clip16(Ac  + step_c * sgn(sum of Vc))    unless freeze_c
      Atj = clip16(Atj + step_t * sgn(sum of Vtj))   unless freeze_t

  clip16 clips to -32768..32767. The steps are in units of 1/256 of C or T, so
  the largest step (0xFF) moves C or T by just under one. Each accumulator
  steps at the twelfth ``clk`` edge after the edge that samples the epoch's
  sixteenth word.

Coefficient sets.
  After the step of epoch m the top takes C, T and C * C from the accumulators
  and holds them in one of two slots, slot m mod 2. Each pocket derives the rest
  of the set (Th, cL, Qfull, Qtrunc) from the C, T and C * C offered to it.
  The first word of epoch m+2 and every later word up to the end of epoch m+2
  use that slot's set. Words of epochs 0 and 1 use the reset set. So the set in
  force for word i is the one derived after the step of epoch (i >> 4) - 2.

  Because the rule counts words and not cycles, gaps in ``eq_valid`` never
  change which set a word gets. The two slots are needed because epoch m+1 can
  finish before the first word of epoch m+2 arrives when the input pauses.

Register writes.
  A write to ``COEF_C`` or ``COEF_T`` replaces the accumulator. The value takes
  part in the next epoch step, so written between words i-1 and i it is in force
  from the first word of epoch (i >> 4) + 2, stepped once unless frozen. A write
  that crosses while words are still being summed is timed only to within the
  crossing's delay, so write the coefficients with the adaptation frozen, or
  while ``eq_valid`` has been low for at least 32 cycles.

Performance counters
--------------------

Four counters of 32 bits count, over the delivered words, the blocks (8 a
word), the flipped events, the blocks whose parity failed, and the flips in
blocks whose parity passed (even events, which parity cannot show). They count in the cycle in which the
word reaches the output register and saturate at their maximum. A word that a
reset drops is never counted.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - cycle after sampling
     - where
     - work
   * - 0
     - top, pocket
     - input register, block forming, context of tile 0
   * - 1
     - tile T0
     - block register
   * - 2, 3
     - tile T1, T2
     - whitening products and w
   * - 4
     - tile T3
     - 12 threshold compares for each position
   * - 5, 6
     - tile T4, T5
     - prefix composition and tentative decisions
   * - 7
     - tile T6
     - error, parity
   * - 8
     - tile T7
     - votes out; matched filter products
   * - 9
     - tile T8
     - f
   * - 10
     - tile T9
     - correlation S of every candidate
   * - 11, 12
     - tile T10, T11
     - metrics, eligibility and the best eligible candidate at each position
   * - 13, 14
     - tile T12, T13
     - compare tree over the 14 positions
   * - 15
     - tile T14
     - flip, output register
   * - 16
     - top, north strip
     - output register

The tile takes 14 cycles from its input register to its output register,
against a bound of 16, and the block 16 from ``eq_data`` to ``fec_data``,
against a bound of 20. The event-metric window, the registers of T10 to T13,
holds the best metric, candidate and start position of each position or group
and stays under 2,000 bits.

Sizes and floorplan
-------------------

The synthesis of the current RTL sets the sizes below. Four patterns
(``NUM_PATTERNS`` = 4) come nearest the planned 27,000 cells a tile, although
every allowed setting lies above it, so the tile's estimate is now 46,000 cells.
The top's row comes from the synthesis of run top-route-12, after the
coefficient offer was narrowed (see Lane budget). The figures come from the
synthesis runs recorded in the run log, and the floorplan scripts derive the outline and the die from them at every build.

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - flops
     - cell area
   * - tile, ``eec_tile``
     - 46,228
     - 4,182
     - 5,621 um2
   * - top's own logic
     - 15,830
     - 3,280
     - 2,144 um2
   * - whole block, eight tiles and the top
     - 385,654
     - 36,736
     - 47,114 um2

The tile's outline is sized from its cell area after the scan swap, with 4%
added for the clock tree, hold buffers and repair, which added 3.8% in the
first routed tile, at 58% of the L. The notch takes one sixth of the bounding
box (one third of its width and half of its height), and the box is snapped to
the row and site grid at 1.7:1. The box is capped at 12,520 um2, the outline
of the frozen RTL, around which the top's floorplan is built. The current
tile's 5,926 um2 after the scan swap would need a box of 12,752 um2, so the
cap holds it at 145.8 x 85.86 um and the L's planned utilization rises to
59.1%. The notch is 48.6 x 42.9 um at the south-east corner in the master
orientation, and the L covers 10,432 um2.

The die holds two rows of four tiles. Channels between tiles and between the
rows are 10 um at most, the side margins 5 um, the south margin 10 um and the
north strip 10 um, which gives a die of 622.7 x 201.7 um. The south margin
carries the south tiles' input lanes and the coefficient broadcast between the
west and east pockets, and at 5 um its horizontal layers overflowed in global
route. Each pair's two notches and the channel between them form a pocket of
about 105 x 42 um. Tile k's 16 scan chains hold about 260 flops each, and
the top's 13 chains 251 or 252 (3,270 scan flops), under the limit of 320. No top chain starts or ends on an
APB register, which runs on ``pclk`` in the functional mode, or ends on a
synchronizer's first stage.

Lane budget
~~~~~~~~~~~

The top has no horizontal routing layer over a tile. The tile closes M1 to M6,
M7 is vertical, and M8 and M9 carry the grid. A top net with pins on both sides
of a tile body therefore runs in the south margin, the channel between the rows
or the north strip, and only M7 crosses a tile. Each lane holds about 590
horizontal tracks on M2, M4 and M6 once the followpin rails are taken out, and
442 after the global router's capacity reduction of 25%.

The table gives the demand at two cuts over the tile bodies between the
pockets (x = 233.6 um over tile 1 and x = 389.1 um over tile 2), counted by
``flow/top/lane_budget.py`` from the nets' pins on the placed database. A net
of the south row alone can use only the south margin between the south
pockets, and a net of the north row only the channel between the rows.

.. list-table::
   :header-rows: 1

   * - interface
     - south row, whole set offered
     - south row, C, T and C * C offered
     - north row
   * - coefficient offer, its repeaters and other top logic
     - 289
     - 101
     - 31
   * - ``blk_data`` to the tiles' long edges
     - 73
     - 73
     - 73
   * - equalizer context lanes
     - 52
     - 54
     - 38
   * - scan, reset, tile results and ``fec_data``
     - 13
     - 11
     - 37
   * - total at x = 233.6 um, against 442 tracks
     - 427
     - 239
     - 179
   * - total at x = 389.1 um, against 442 tracks
     - 264
     - 180
     - 132

With the whole set of 242 held bits offered to the four pockets, the south
margin between the south pockets was 97% full and the global route overflowed
at the pockets' edges, where the router then ran wires over the tile bodies.
The adaptation therefore offers only C, T and C * C (47 bits), and each pocket
derives Th, cL, Qfull and Qtrunc beside its tiles from its own copy. This
leaves the south margin 54% full. The other fixes that were weighed remove
less. Sending the offer through the channel between the rows moves the same
wires into a lane that the north row already uses, and taking the 73
``blk_data`` lanes of each tile to the notch instead of the long edge would
need the tile routed and signed off again.

Clocking, reset and test
------------------------

``clk`` runs the datapath, the adaptation, the counters and the ``clk`` side of
the register file. ``pclk`` runs the APB side. ``rst_n`` is registered at the top
and again in each pocket and in the north strip, and every register that holds
control state is reset synchronously. The valid bits of the whole pipeline (the
pocket input registers, the tiles and the output registers) take the second
register, so a word is delivered exactly when ``rst_n`` is high at every edge
from two before its sampling to fourteen after it. The votes of a word that a reset drops never reach the adaptation, and a word
delivered at the edge where the counters are cleared is not counted. Data registers are not reset, except tile
0's context register, which is cleared so that the first word after a reset is
defined.

Register writes cross from ``pclk`` to ``clk`` as held data qualified by a
toggle through an ``eec_sync``, and reads cross back the same way. Each reset is
carried to the other domain, and the crossing's two ends are held in reset until
both have seen it. This is the reason why a short ``rst_n`` cannot replay an old
write when the toggles are cleared.

Each tile's clock comes from its own gate in its pocket, and the top's own
registers from one more gate. In functional mode every gate is open. In shift,
tile k's gate opens only in phase k of an eight-phase one-hot counter and the
top's in phase 0, so the tiles shift one ``clk`` period apart on a divided clock
of 7110.4 ps and the bumps never see all tiles switch on one edge. These nine
gates have their test enable tied low, since a test enable there would open them
on every edge in shift. The counter, the register that resets it and the first ``rst_n`` register
run on the free-running ``clk`` and are not scanned, so scan data cannot reset
the counter in mid-shift. The counter advances
only while shifting, so capture pulses do not move the phase that the next unload
starts from. The test sequence is given in the interface description.

Functional clock gates in the tiles and at the top follow the valid of each
pipeline stage, and take ``scan_en`` qualified by ``test_mode`` as their test
enable. Two kinds of register in the pockets are the exceptions, because a
gate's enable must settle before the gate's early clock, and ``eq_valid``
arrives from the port too late for that in the pockets across the die: the
pockets' input lane registers take a word at every edge, valid or not, and
the tiles read them only with ``blk_valid``; the pockets' coefficient
registers (C, T and C * C, and one edge later the rest of the set, which the
pocket derives from them) load at every edge while the adaptation waits for the first word
of an epoch (``epoch_start`` high), so they hold the set offered at the edge
that accepts that word, and keep it until the epoch's sixteenth word, after
the tiles' last copy has taken it with ``coef_load``.
