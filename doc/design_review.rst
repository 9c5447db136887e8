Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and twice more by reading the plan against the
requirements. Each row is a fault shown with a concrete case, the fix that is now
in the specification, and the test or run that covers it. A row whose test has
not run yet says so.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The last position of a block has no following sample, so f[21] would
       need sample 22 from the next tile. Position 0 has no previous sample for
       the whitening filter.
     - serious
     - Whitening and the DFE start at position 1 (21 maps). f[21] = e[21], with
       energies that leave out the tail (Qtrunc). Only events that end by
       position 21 are scored, and a flip never leaves the block.
     - bench run ``events`` (single errors at positions 8, 20 and 21, and an
       event across the block boundary); model test
   * - R2
     - The best event per position was chosen before parity was known. With the
       parity failing, an even event scoring 34 displaced the single event
       scoring 30 at the same position, and the winner could not mend parity.
     - serious
     - The block parity is computed at T6 and travels with the block. Only
       candidates of the parity class that the block needs are eligible.
     - bench run ``events`` (even event outscoring the odd one); model test
   * - R3
     - The stagger gates had ``scan_en`` on their test enable, so in shift every
       gate opened on every edge and all tiles shifted together at full rate.
     - serious
     - The nine stagger gates have their test enable tied low. Only the
       functional gates take the qualified scan enable.
     - bench run ``shift`` (phase behaviour); the scan shift simulation on the
       final netlist is not written yet
   * - R4
     - Best of 6 candidates in one stage needs three compare levels, about
       798 ps at SS against about 727 ps of logic per stage.
     - serious
     - Two compare levels a stage: T10 and T11 for the choice per position,
       T12 and T13 for the 14 positions.
     - run tile-place-1: 65.3 ps of slack into T10 and 101.2 ps from T10 to
       T11 at SS after placement
   * - R5
     - With position 0 at the west end, the heavy positions 15 to 21 sat over
       the notch arm, which was 121% full while the rest was at 42%.
     - serious
     - Position 0 is placed at the notch end, so the light context positions sit
       in the arm.
     - run tile-place-1: the arm over the notch at 50.7% against 53.1% for
       the rest of the L
   * - R6
     - A toggle crossing reset on one side only: ``presetn`` alone cleared the
       pclk toggle and the clk side reloaded an old value. After ``presetn``
       alone a read completed on a stale acknowledge.
     - serious
     - Each reset is carried to the other domain, both ends of every crossing
       are held in reset while either is asserted, a transfer in flight is
       dropped, and a ``clk``-domain access during ``rst_n`` gets ``pslverr``.
     - bench runs ``reset_core`` and ``reset_apb``
   * - R7
     - The phase counter was reset from a scanned register. Random fill put 0
       there and reset the counter in mid-shift.
     - serious
     - The counter and the register that resets it are not scanned and sit on
       the free-running ``clk``.
     - bench run ``shift``; the pulse count per tile in the scan shift
       simulation is not written yet
   * - R8
     - Tile 0's context register was not reset, so the first word after reset
       used unknown data, which changed decisions and the adaptation of every
       tile.
     - serious
     - The context register resets to zero.
     - bench run ``reset_core`` (first word after reset); the four-state reset
       simulation is not written yet
   * - R9
     - With ``clk`` running through the change from shift to capture, the fall
       of ``scan_en`` had to reach about 43,000 pins in one period, and no mode
       timed it.
     - serious
     - ``scan_en`` and ``test_mode`` change only while ``clk`` is stopped. The
       test sequence is written down, and every mode holds both by case
       analysis.
     - bench run ``shift`` follows the sequence; sign-off modes hold both
   * - R10
     - In capture the APB registers run on ``clk``, but the APB ports had only a
       2.0 ns budget against ``pclk``.
     - serious
     - The 2.0 ns APB budgets hold in func. In the test modes ``psel`` and
       ``penable`` are low and ``presetn`` high by case analysis, and the APB
       outputs have a 2.0 ns budget against ``clk``.
     - ``signoff`` sdc and constrained checks in shift and capture
   * - R11
     - At about 14 mW a tile and a 50 um bump checkerboard, the top's drop was
       estimated at 2.5 to 3.7%, over its share.
     - serious
     - The 2.4% at measured power is split 2.08% top and 0.32% tile. Wide M8 and
       M9 straps run into every pad, pads are modelled by their footprint, and
       a first top IR on the floorplan grid sets the M7 strap pitch.
     - runs top-place-1 and top-ir-2: with the routed tile's 24.6 mW, 1.78%
       (VDD) and 1.46% (VSS) at an M7 pitch of 5.4 um; ``signoff`` ir has run
       on the tile only

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With c = 0 and failing parity, a correct outer symbol with large outward
       noise made the event +2 score above the real error's correction, although
       level +5 does not exist. The flip then wrapped and the real error stayed.
     - serious
     - A candidate is eligible only if every decision it changes stays one of
       the four levels. With none eligible nothing is flipped.
     - bench run ``events``; model test
   * - S2
     - A write left both toggles at 1. A 10-cycle ``rst_n`` cleared the clk side
       first, and the clk side then saw the old toggle and replayed the write. A
       one-cycle ``rst_n`` could be missed by ``pclk`` altogether.
     - serious
     - Each reset request is latched and carried across. Both ends stay in reset
       until both domains have seen it, and are released only after the cleared
       toggles have passed their synchronizers.
     - bench run ``reset_core`` (10-cycle and 1-cycle ``rst_n`` after a write)
   * - S3
     - Capture pulses moved the free-running phase counter, so the next unload
       started at another phase than the constraints assume, and the tester
       could not see the phase.
     - serious
     - The counter advances only while shifting, so every load and unload starts
       at phase 0. The output ``scan_phase`` shows phase 0.
     - bench run ``shift``
   * - S4
     - No rule said when the winner is not flipped. A clean block with passing
       parity flipped a two-symbol event of metric -8, while a failing block
       needs its best correction even with a negative metric.
     - serious
     - With failing parity the winner is flipped whatever its metric. With
       passing parity it is flipped only if its metric is positive. Only applied
       flips are counted.
     - bench run ``events``; model test

Faults found in implementation
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The top's trial global route overflowed by 171,481, mostly on M3 over
       the tiles. The global router blocks the layer above a macro's highest
       obstruction, so the tile abstract's M6 obstruction also closed M7 over
       every tile, and the lanes that cross a row of tiles on M7 had no layer.
       With M7 open, the 5 um south margin still overflowed on its horizontal
       layers (68,011 in a two-iteration trial), since it carries the south
       tiles' input lanes and the coefficient broadcast between the pockets.
     - serious
     - The top's copy of the abstract leaves out M6, and an M6 routing blockage
       over each L takes its place. The south margin is 10 um (24,598 in the
       same trial), which makes the die 201.7 um tall instead of 196.8 um.
     - run ``top-route-1``, global route with no overflow on any layer
   * - I2
     - The mirrored tiles' M5 pins lie 12 nm off the top's M5 tracks, since
       the floorplan moves each mirrored tile by 0.108 um, which is 0.012 um
       off a whole number of M5 pitches (0.048 um). The detailed router found
       no access point on ``blk_data[0]`` and ``blk_data[100]`` of every
       mirrored tile and stopped (DRT-0073).
     - serious
     - Every tile origin on the 0.432 um grid in both orientations, which puts
       all 182 M5 pins of each tile on the top's tracks. The top's detailed
       route still adds a one-track pattern through any off-track tile pin,
       and with the 364 positions of the old offset pin access passed.
     - runs ``top-route-2`` (pin access with the added tracks) and
       ``top-route-3`` (no pin off track at the floorplan)
   * - I3
     - The south-east pocket forms tile 2's blocks from the last lanes of
       tile 1 as context, and those lanes enter the south edge below tile 1's
       pocket, so they can only run east in the 10 um south margin or over the
       tiles. After the repair at global
       route, ``eq_data[179]``'s wire held 197 um of M6 and 206 um of M7 for
       60 um of distance, and missed setup by 358.9 ps at SS.
     - serious
     - Open: room for the context lanes in the south margin, or the lanes'
       ports moved to the pocket that uses them, and the repair's incremental
       route run with the critical-net ranking.
     - run ``top-route-2``, global route
   * - I4
     - The tree builder takes the APB clock mux's ``clk`` input for a sink of
       the top's tree and balances it against the tiles' insertion, so run
       ``top-route-3`` had about 40 delay buffers in front of it. In the test
       modes, where the mux passes the top's gated ``clk``, the APB registers
       were then clocked about 630 ps late, and flat timing missed hold by up
       to 685.5 ps in shift at SS.
     - serious
     - The tree stage removes the delay buffers in front of the mux's test
       input and moves the input up the top's tree to the net whose arrival,
       plus the APB tree's own 102 ps, comes nearest the top's mean arrival
       (9.2 ps off in run ``top-route-4``).
     - run ``top-route-4``, tree stage; flat timing in shift and capture on
       its routed netlist
   * - I5
     - One ``eq_valid`` port enabled the lane and coefficient clock gates of
       all four pockets in the cycle it arrives. A gate's clock arrives about
       280 ps before the mean arrival from which the port budget counts, so
       every pocket's gates missed setup, by up to 119.1 ps at SS after global
       route in run ``top-route-3``.
     - serious
     - The lane registers take every word without a gate and the tiles read
       them with ``blk_valid``; the coefficient gate's enable comes from
       registers only (``epoch_start``); the port sits under the west pocket,
       beside the epoch counter. The valid still reaches the far pockets'
       ``blk_valid`` registers late (-40.6 ps into ``u_dist45`` after global
       route in run ``top-route-4``): open.
     - run ``top-route-4``, global route
   * - I6
     - The coefficient set offered to the pockets was decoded from the epoch
       count by 252 multiplexers, and their select net took 381 ps before the
       450 ps of wire to the east pockets. Extracted setup missed by 196.9 ps
       at SS into ``u_dist45`` in run ``top-route-4``, and sign-off read the
       same figure with 265 pins over the slew limit on that broadcast.
     - serious
     - The offer is a register in ``eec_adapt``. The pockets load it only while
       ``epoch_start`` is high, so while an epoch's last word is awaited it
       already holds the next epoch's set, and it follows from registers
       alone. On the routed top of run ``top-route-5`` sign-off read -7.7 ps
       of setup at SS in func, on other paths, against -196.9 ps. The offer's
       long wires to the pockets still carry 1,144 slew misses, which the
       functional repair round buffers.
     - bench (15 of 15 on the new RTL, and a check at the ports of the set in
       force at each epoch); sign-off of run ``top-route-5``
   * - I7
     - The top's flow timed the functional mode only. Sign-off of run
       ``top-route-4`` found misses in shift that no stage had seen: hold
       from ``scan_in`` into the tiles' chain heads (-171.9 ps at SS), whose
       flops are clocked the tile's insertion delay after its pin, and setup
       from the phase counter into the far pocket's stagger gate (-55.2 ps at
       SS).
     - serious
     - A repair round on the extracted wires of the routed top in each of
       func and shift, each in a session of its own (``flow/top/hold.tcl``).
       On run ``top-route-4``'s database the functional round took setup from
       -196.9 to -64.6 ps at SS and hold from -74.1 to +2.2 ps at FF before its
       route. Open: on run ``top-route-5`` the functional round met setup
       (+8.8 ps at SS) and left -16.1 ps of hold, and its incremental global
       route of 2,375 nets ran 35 minutes without ending and was stopped, so
       neither round has yet been routed.
     - run ``top-route-5``
   * - I8
     - The lane registers of the pockets are port registers, which sign-off
       holds within 44.4 ps of the mean clock arrival. The top's tree clocked
       them up to 232.2 ps from it at SS in run ``top-route-4``, because some
       leaf nets in ``u_dist01`` were routed far longer than the tree builder
       estimated (one leaf buffer 153.5 ps behind its driver at FF).
     - serious
     - Open. The leaf of run ``top-route-4`` that lay 232 ps late was fed
       through three long-wire buffers from 300 um away. In run
       ``top-route-5`` sign-off read 46.1 ps, with only 4 port registers over
       the limit, all on the root clock, whose ten registers the tree builder
       delayed about 45 ps to the stagger gates. The
       functional repair round now removes delay buffers in front of those
       and resizes the leaf drivers nearest the limit, judging each change on
       every port register; it has not yet run through a route.
     - sign-off of run ``top-route-4``, clocks; the functional round of run
       ``top-route-5``

Findings on the landed design
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The top has no horizontal layer over a tile, so every horizontal top net
       between the pockets runs in the south margin, the channel between the
       rows or the north strip. On the placed database of run ``top-route-9``
       the south margin between the south pockets held 427 nets against 442
       tracks, 289 of them the coefficient offer and its repeaters. The global
       route of that run did not remove its overflow in 50 iterations (3 h 15
       min), dropped a clock net's rule and started again.
     - serious
     - The adaptation offers C, T and C * C (47 bits instead of 252), and each
       pocket derives the rest of the set beside its tiles (Lane budget in the
       specification). The south margin then holds 239 nets there.
     - bench (16 of 16), mutants and coverage on the new RTL; two-iteration
       global routes of the placed databases of runs ``top-route-9`` and
       ``top-route-11`` (overflow 6,200 and 1,791); the full global route of
       run ``top-route-12``
   * - C2
     - The tree stage put in 6,403 hold buffers at a 30 ps margin in run
       ``top-route-9``. Of the 5,387 endpoints within 30 ps at FF before the
       repair, 3,447 were scan hops inside one unit, 643 equalizer lanes into
       the pockets' lane registers, about 1,000 data paths inside the top and
       213 pocket registers into the tiles' ``blk_data``. The lanes' misses
       are the worst (-178.4 ps at SS in run ``top-route-11``), because the
       tree clocks some lane registers up to 120 ps after the mean arrival
       (``u_dist01/blk_data[63]`` at 745 ps against 578 ps, through three
       long-wire buffers on its leaf net).
     - serious
     - Partly fixed. The tree stage's margin is 15 ps, the same as the global
       route stage's, since the rounds on the extracted wires repair the rest
       at 8 ps: 5,462 hold buffers against 10,214 at 30 ps in run
       ``top-route-11``. The skew stage swaps the Vt of the clock buffers
       above late and early leaves after the rounds (155 port registers more
       than 40 ps from the mean became 94 in run ``top-route-12``). The
       leaves below the tree's long-wire buffers came from the tree builder's
       split of each region's sinks, at most 60% to a branch: the lanes of
       ``u_dist01`` at x = 106 um hung from a branch point at x = 403 um
       (run ``top-route-13``, tree stage). At an unbalance ratio of 0.8 the
       tree stage has no port register over 44.4 ps from the mean (134 at
       0.6) and meets hold at both corners. Open: after the route and the
       rounds of run ``top-route-14``, two leaves (``clknet_leaf_103``
       and ``clknet_leaf_0``) come out late again, and
       sign-off reads 32 port registers up to 56.0 ps from the mean at FF;
       the skew stage's Vt swaps reach the top of their branches. Their time
       lies on ``wire2680``'s net, 149 um to 14 leaf drivers, which takes
       50 ps at SS to the far leaves against 27 ps to the near ones. Twice
       the width and spacing on that net and two others (run
       ``top-route-15``) made it slower (63 and 39 ps) and left 39 Rect Only
       markers on its wide wires, so that step is out again. On run
       ``top-route-18`` sign-off reads 44.7 ps at SS and 47.2 ps at FF (9
       and 48 of 1,252 port registers over), all on three far leaves of that
       net (``clknet_leaf_0``, ``clknet_leaf_103``, ``clknet_leaf_99``),
       whose drivers and the levels above are SLVT; moving leaves to a
       nearer branch's net was probed on estimated wires only, which read
       the clock nets too slow to judge it, and no run has tried it.
     - run ``top-route-11``, tree stage at both margins; runs
       ``top-route-12``, ``top-route-14``, ``top-route-15`` and
       ``top-route-18``, skew stage and sign-off
   * - C3
     - The specification did not say how the tester drives and strobes the
       scan ports, and hold from ``scan_in`` into the tiles' chain heads
       missed by 171.9 ps at SS in shift on run ``top-route-5``.
     - serious
     - Fixed in shift. The interface description gives every port's budget
       in shift, its clock and its reason. On the final database of run
       ``top-route-12`` with its shift round, sign-off passes hold in shift at
       every corner on those budgets, against -28.9 ps at FF without the
       round and -171.9 ps on run ``top-route-5``. The round's hold cells
       cost setup elsewhere (row C4).
     - sign-off of run ``top-route-12``
   * - C4
     - The repair rounds on the extracted wires have not finished a route.
       On run ``top-route-12`` the functional round's resizing of the port
       registers' leaf drivers, which re-times the design after each leaf,
       took 29 minutes for the first of up to 95 leaves.
     - serious
     - Partly fixed. Each judgement reads every register's clock arrival
       from one timing update (36 trials in a few minutes), and the functional
       round routed its changes and left 170 markers. The rounds stop on
       DRT-1231 and run again from their input with the pin's net unrouted
       from the start; run so, the shift round's fifth try routed its changes
       in twenty passes to 100 markers, and make built the final database
       from it. Open: that round read setup as met on its estimate of its
       new cells' nets, and one of its hold cells (an HB4xp67 on 22 loads of
       ``reset_first_n``) costs 83.2 ps of setup at SS in every mode on the
       routed wires. Resizing could not bring whole late branches
       back, since a larger leaf driver loads the shared long-wire net above
       it, so a stage after the rounds swaps the Vt of the clock buffers above
       the late and early leaves, which needs no routing. On run
       ``top-route-13`` the rounds time the nets that they change on
       estimated wires, repair with no incremental global route open (which
       stopped them with GRT-0703), unroute the nets of removed and
       reconnected cells as well, and route the unrouted nets with one global
       route: the functional round left 33 markers and the shift round 18,
       setup is met at sign-off in every mode, and the skew stage left no
       port register over 44.4 ps from the mean. Since run
       ``top-route-18`` the rounds' setup repair removes no buffer (on run
       ``top-route-16`` it removed a long-wire buffer, and the joined net
       was laid 189 um long: -64.1 ps at SS), and a cell swapped in threshold
       voltage alone keeps its place and wires (on run ``top-route-17`` such
       nets were laid again with 6 fF more each: -40.7 ps). Open: the
       rounds' repair times the nets of each cell that it changes on wires
       estimated from placement, which read long routed nets shorter than
       their extraction, so the functional round of ``top-route-18`` read
       +5.0 ps of setup at SS on its estimate and -29.8 ps on its
       extraction, on input lanes of ``u_dist23``; the skew stage's swaps
       brought that to -11.7 ps. A net over the slew limit on its extracted
       wires is estimated again from its placement by ``repair_design`` and
       left as it is, and the rounds cannot size a tile's output: on
       ``top-route-18`` six inputs of long-wire buffers on 200 um nets from
       tiles 1 and 3 read up to 388.7 ps against 320 ps.
     - runs ``top-route-12`` and ``top-route-13``, both rounds and the skew
       stage; runs ``top-route-16`` to ``top-route-18``, the functional
       round's extraction
   * - C5
     - The README's tile picture is of run ``tile-route-2``, and the top's
       picture draws each tile as its whole box.
     - minor
     - The pictures draw a hardened block by its abstract's OVERLAP shapes,
       and the README shows the routed tile of run ``tile-route-4`` and the
       routed top of run ``top-route-18``.
     - pictures in ``runs/img/``
   * - C6
     - Hold from the top into a tile reads better through the tile's timing
       view than flat. On the final database of run ``top-route-12`` the
       flat timing of both netlists misses hold by 13.9 ps at FF from
       ``u_dist45/coef_thresh[31]`` into tile 5, while the top's flow, timing
       the same path through ``eec_tile_FF.lib``, reads +9.4 ps. Two causes
       were measured on that path. The view is written with the tile's data
       ports behind a BUFx4, whose delay ``write_timing_model`` takes out of
       every hold constraint: written without it, the constraint rises from
       101.9 to 106.1 ps and the path reads +5.0 ps. Of the other 18.9 ps,
       13.0 ps are the driver: the data reaches the tile pin that much
       earlier flat, where the inverter before it takes 12.9 ps, against
       22.0 ps into the view's lumped pin capacitance of 3.13 fF. The last
       5.9 ps lie in the constraint, which the view gives as one number for
       any slew at the tile's clock pin; that part was not traced further.
       Sign-off times the tile through a view of its own and passes hold in
       func there.
     - serious
     - Fixed in the flow, and shown on the final top of run ``top-route-13``. The data ports'
       driving cell is in ``eec_tile.drive.sdc``, which the modes and the flow
       source and the views do not: the FF view of the tile rebuilt at commit
       6fe5c17 gives ``coef_thresh[31]`` a hold constraint of 106.1 ps (rise),
       as predicted. The top's flow gave every check at a tile's clock pin
       19 ps of hold uncertainty beyond the constraints' 8 ps, the rest of
       the gap measured on this path; sign-off's constraints are unchanged.
       On the final top of run ``top-route-13`` flat timing read hold from
       the top into the tiles at +9.8 ps at FF (-14.3 ps on
       ``top-route-12``). On that of run ``top-route-14`` it read -1.6 ps
       from ``u_dist45/coef_energy[37]`` into tile 4, a path that the flow
       read at +10.9 ps: 31.5 ps apart, 24.7 ps of it on the INVx2 driver and
       its net into the view's lumped pin. The flow's constraints
       (``flow/sdc/eec_top.flow.sdc``) now give 32 ps beyond the 8 ps, and
       on the final top of run ``top-route-15`` flat timing reads hold from
       the top into the tiles at +14.4 ps at FF. On the final top of run
       ``top-route-18`` flat timing reads hold met in every mode: from the
       top into the tiles +14.3 ps, from the tiles into the top +6.5 ps and
       inside the top +8.5 ps at FF.
     - flat timing (``make flat-sta``) on runs ``top-route-12`` to
       ``top-route-15`` and ``top-route-18``; views written both ways at FF
       in sessions of their own; the FF view of the tile rebuilt at 6fe5c17

Review of the narrowed coefficient offer
----------------------------------------

The change that fixes C1 was reviewed against the plan by reading the RTL,
comparing the tile pins before and after at every edge where a tile takes a
coefficient (41,168 samples, identical), an exhaustive check of the pocket's
derivation against the old set for every C and 256 values of each T byte, the
four-state reset simulations and a synthesis of the pocket alone at SS.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - With the derivation between the pocket's registers and the tile pins,
       ``coef_thresh`` left the pocket at 598 ps at SS with ideal wires,
       against the 400 ps that the tile's port budget leaves the top.
     - serious
     - A second bank in each pocket registers Th, cL and the energies one edge
       after C, T and C * C load, through a gate of its own. The tiles take
       these fields two edges after ``coef_load`` at the earliest, and the
       interface description now says so.
     - bench (16 of 16 with the second bank); tree stage of run
       ``top-route-12``
   * - N2
     - A multicycle path from the pocket's registers to the tile pins would
       hold in the functional mode only, since capture pulses run at the
       functional rate.
     - minor
     - None is written. The second bank makes the path single-cycle.
     - constraints
   * - N3
     - Ten ``coef_energy`` bits of each tile are now constant (bits 9:7, 29,
       39:38, 49:48 and 59:58), so a stuck-at fault on those pins is testable
       in one polarity only.
     - minor
     - Accepted. The bits are constant for every coefficient set.
     - not covered
   * - N4
     - The specification's scan flop count, its slot description and a
       comment's wire count no longer matched the RTL.
     - minor
     - Corrected.
     - reading
   * - N5
     - ``NUM_PATTERNS`` was left unused in ``eec_adapt``.
     - minor
     - Removed.
     - design check
   * - N6
     - The pocket's C register now drives the derivation as well as the tile
       pins, and ``coef_c`` left the pocket at 176 ps at SS in the pocket's
       own synthesis, against 87 ps before.
     - minor
     - None yet. The path is single-cycle and is timed at every stage.
     - tree stage of run ``top-route-12``
