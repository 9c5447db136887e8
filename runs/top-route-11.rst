The lanes between the tiles, and the narrowed coefficient offer (top-route-10 to top-route-12)
=============================================================================================

Run top-route-9's full global route
-----------------------------------

The full global route of run ``top-route-9`` (commit 863c2db) ran all 50 of
the router's extra iterations in 3 h 15 min, each slower than the last (about
3 minutes at the end). The router then dropped a clock net's rule and started
again, so it was stopped::

   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_dist01/clk_coef
   [INFO GRT-0102] Start extra iteration 1/50

Lane budget
-----------

``flow/top/lane_budget.py`` counts the horizontal tracks of each lane and, at
cuts over the tile bodies, the nets with pins on both sides. On the placed
database of run ``top-route-9`` the south margin between the south pockets
held 427 nets at x = 233.6 um against 442 tracks after the router's capacity
reduction, 289 of them the coefficient offer from ``eec_adapt`` and its
repeaters. The table is in the specification (Sizes and floorplan, Lane
budget).

Tried and rejected (top-route-10)
---------------------------------

The placement stage moved the repeaters of the threshold and C bits that stood
in the south margin between the pockets to the channel between the rows (152
of them after the setup repair). The offer's nets then climb on M7 over tile
1's body and come down over tile 2's. The two-iteration global route of the
shift-repaired database got worse, 8,532 against 5,591, with the overflow at
the west pocket's east edge and over tile 1's body above it::

   hot 25um bins: [((200, 25), 1426), ((200, 50), 1164), ((400, 25), 957), ((400, 50), 619), ((175, 50), 520), ...]

A region capacity adjustment for the lanes alone was also tried in a short
global route. The router then reported a resource of 288 million on the
horizontal layers, so the result was not used.

The narrowed offer (top-route-11)
---------------------------------

The adaptation now offers C, T and C * C (47 bits) instead of the whole set
(252 wires), and each pocket derives Th, cL, Qfull and Qtrunc beside its
tiles. The bench passed 16 of 16 items, and the mutants and coverage checks
passed with the same three survivors as before (18, 102 and 103). The top
synthesized to 13,938 cells with 2,468 flops.

Two-iteration global routes of the two placed databases, before any tree:

.. list-table::
   :header-rows: 1

   * - placed database
     - M4 overflow
     - M6 overflow
     - total overflow
     - south margin at x = 233.6 um
   * - ``top-route-9``, whole set offered
     - 1,211
     - 4,121
     - 6,200
     - 427 nets
   * - ``top-route-11``, 47 bits offered
     - 403
     - 1,073
     - 1,791
     - 239 nets

At the tree stage the derivation put setup at -82.5 ps at SS into the tiles'
``coef_thresh`` pins, which the setup repair took to +15.3 ps. The hold repair
at the 30 ps margin stopped at its allowance of 40% of the instances::

   0     | ... | -178.419 | -32063.721 | u_dist01/blk_data[63]$_DFF_P_/D
   final | ... |   -9.302 |   -151.927 | u_dist01/blk_data[63]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 9725 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The allowance is now a make setting (``TOP_CTS_HOLD_BUFFER_PERCENT``, 60).
Two tree stages side by side on the same placement:

.. list-table::
   :header-rows: 1

   * - hold margin
     - hold buffers
     - func, SS setup / hold
     - func, FF hold
     - shift after its repair, SS setup / FF hold
   * - 30 ps
     - 10,214
     - -0.8 / +23.9 ps
     - +24.7 ps
     - -7.9 / -43.3 ps
   * - 15 ps
     - 5,462
     - +9.3 / +17.3 ps
     - +9.7 ps
     - -6.8 / -14.5 ps

In both, the shift stage's hold repair stopped with RSZ-0064 after 2 and 10
buffers, which run ``top-route-9`` had not (+15.6 ps at FF). Those misses are
left to the shift round on the extracted wires.

The worst hold misses are the equalizer lanes into the pockets' lane
registers. Some of those registers are clocked well after the mean arrival of
the top's registers (578.0 ps at SS), through long-wire buffers on their leaf
nets::

   arrival lane registers: 1008, min 533.3, median 586.3, max 696.7
   63.8  625.7 ^ wire2836/Y (BUFx12f_ASAP7_75t_SL)
   79.7  744.6 ^ clkbuf_leaf_105_clk_top_regs/Y (BUFx8_ASAP7_75t_L)

An independent review of the change (rows N1 to N6 of the design review)
found that the derivation left ``coef_thresh`` at 598 ps at SS at the pocket's
output with ideal wires, against the 400 ps that the tile's port budget leaves
the top. A second bank in each pocket now registers the derived fields one
edge after C, T and C * C, and the tiles take them two edges after
``coef_load`` at the earliest. The bench passed 16 of 16 with it, and the top
synthesized to 15,830 cells with 3,280 flops.

Central channels and run top-route-12
-------------------------------------

A two-iteration global route of run ``top-route-11``'s shift-repaired
database read 1,614 of overflow, and four nets carried 680 of its cells. Each
ran from a repeater in the channel between the middle columns straight across
a tile body::

   u_adapt/net2116 SIGNAL 2 u_adapt/wire2128/A(308,51) u_adapt/wire2129/Y(415,51)D
   net2816 CLOCK 3 u_dist01/u_coef_gate/u_icg/CLK(197,34) u_adapt/u_broadcast_gate/u_icg/CLK(182,45) max_length2829/Y(309,58)D

The placement stage's move matched only top-level repeater names, so the
repeaters of nets inside a unit stayed, and the tree stage's own repeaters
and buffers came after it. The move is now a proc of its own
(``flow/top/channels.tcl``), matches leaf names, and runs after every repair
of the placement, tree, shift and global route stages, and once on the tree
builder's buffers. On run ``top-route-12`` (the second bank in the pockets,
commit 1db9b6e's flow) it moved 34 clock buffers, which raised the mean
insertion at SS from 571.6 to 610.8 ps::

   synth_stat: synth_cells        15830
   place: worst slack max 32.0, worst slack min 15.9, tns max 0.0
   cts: 34 clock buffers moved out of the central channels
   [INFO RSZ-0032] Inserted 6720 hold buffers.
   cts: repaired slow setup WNS -10.1 ps, TNS -22.5 ps, hold WNS 16.9 ps, TNS 0.0 ps
   cts: repaired fast setup WNS 120.3 ps, TNS 0.0 ps, hold WNS -2.4 ps, TNS -11.1 ps
   cts_shift: repaired slow setup WNS 12.5 ps, TNS 0.0 ps, hold WNS 20.0 ps, TNS 0.0 ps
   cts_shift: repaired fast setup WNS 196.6 ps, TNS 0.0 ps, hold WNS -3.1 ps, TNS -3.1 ps

The full global route removed its overflow in its extra iterations, in about
six minutes, with no clock net's rule dropped, and the stage's repair and
incremental route kept it at zero::

   Total          6924497        880925           12.72%             0 /  0 /  0
   global_route: no overflow
   global_route: routed slow setup WNS -82.0 ps, TNS -565.9 ps, hold WNS -18.7 ps, TNS -255.7 ps
   global_route: routed fast setup WNS 126.7 ps, TNS 0.0 ps, hold WNS -13.6 ps, TNS -343.2 ps
   global_route: 30 slew and capacitance misses after the repaired route
   global_route: repaired slow setup WNS 0.3 ps, TNS 0.0 ps, hold WNS 30.2 ps, TNS 0.0 ps
   global_route: repaired fast setup WNS 126.5 ps, TNS 0.0 ps, hold WNS 15.0 ps, TNS 0.0 ps

The top then holds 27,813 cells of its own (0.9% SLVT), against the ceiling of
32,000.

.. list-table::
   :header-rows: 1

   * - run
     - offer
     - overflow, two iterations after the shift repair
     - full global route
   * - ``top-route-9``
     - whole set
     - 5,591
     - overflow left after 50 extra iterations (3 h 15 min), stopped
   * - ``top-route-11``
     - C, T and C * C
     - 1,614
     - not run on the final flow
   * - ``top-route-12``
     - C, T and C * C, second bank, channels cleared
     - 1,481
     - no overflow

Not checked here: the shift stage's remaining hold miss at FF (-3.1 ps) is
left to the shift round on the extracted wires, and the tree stage's setup
miss (-10.1 ps at SS) was mended by the global route stage's repair.

Detailed route of run top-route-12
----------------------------------

The detailed route (``make TOP=build/eec_top12 build/eec_top12/5_2_route.odb``,
twelve threads, six passes) took 77.8 minutes, against two passes of about
39 minutes each in run ``top-route-4``, and left 180 markers with no antenna
violation::

   [INFO DRT-0199]   Number of violations = 11759.
   [INFO DRT-0199]   Number of violations = 2651.
   [INFO DRT-0199]   Number of violations = 2325.
   [INFO DRT-0199]   Number of violations = 297.
   [INFO DRT-0199]   Number of violations = 185.
   [INFO DRT-0199]   Number of violations = 180.

Of the 180, 71 are M6 shorts, all where top wires on M6 end at a tile's L:
the notch walls (x = 102.3, 209.3, 413.4 and 520.3 um), the notch ceilings
and the tiles' sides at the channels (x = 150.9 and 462.0 um). Each is a short
against the M6 blockage that the flow draws over the L, or against the tile's
own VDD or VSS on M6 at its edge::

   violation type: Short | srcs: obstruction:  net:net2532 | bbox = (413.2370, 41.0240) - (413.4240, 41.0560) on Layer M6
   violation type: Short | srcs: net:VDD net:net2532 | bbox = (413.2370, 41.0250) - (413.3520, 41.0560) on Layer M6

The rest are 37 metal spacings (19 on M3, mostly against the rails), 22 cut
shorts on V2 to V5, and 21 end-of-line and cut-spacing markers. These are the
same M6 shorts at the tile edges as in run ``top-route-5`` (298 markers), and
they are not fixed here.

The extracted top before its repair rounds reads, in func::

   finish: slow setup WNS -54.2 ps, TNS -694.4 ps, hold WNS 2.4 ps, TNS 0.0 ps
   finish: fast setup WNS 132.2 ps, TNS 0.0 ps, hold WNS -7.5 ps, TNS -89.6 ps

The setup misses are the equalizer lanes into the south-east pocket's lane
registers (``eq_data[158]`` into ``u_dist23/blk_data[18]`` at -54.2 ps),
behind the tree stage's hold buffers. In run ``top-route-5`` the same point
read -7.7 ps of setup and -49.1 ps of hold.

The functional repair round (``5_4_hold``) started on the extracted top at
23:56 and moved the root registers' tap (594.7 to 546.0 ps against a mean of
540.3 ps). Its next step resizes the leaf drivers of the port registers one
leaf at a time and judges each change on all 1,252 port registers; the first
leaf took 29 minutes::

   hold: 1252 port registers on 95 leaves, 175 more than 40 ps from the mean at SS, the worst 60.4 ps
   hold: leaf clknet_leaf_20_clk_top_regs 48.6 ps off, clkbuf_leaf_20_clk_top_regs from BUFx8_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, now 159 over 40 ps, the worst 60.4 ps

The round was stopped in that step after 30 minutes, so neither repair round,
the GDS nor the sign-off of this run exists.
