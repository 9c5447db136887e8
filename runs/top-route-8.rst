Top on the rebuilt tile, and the central channels' repeaters (top-route-8, top-route-9)
=======================================================================================

The top was built again from synthesis (``make build/eec_top/5_0_shift.odb``,
commit aeeec0f, the flow of d13b85f) on the views of run ``tile-route-3``.
Every stage up to the global route took 17 minutes on this machine::

   synth_stat: synth_cells        14122
   scan_stitch: 13 chains of 297 to 298 flops
   place: worst slack max 32.0, worst slack min 16.0, tns max 0.0
   cts: repaired slow setup WNS -3.8 ps, TNS -6.7 ps, hold WNS 40.9 ps, TNS 0.0 ps
   cts: repaired fast setup WNS 106.9 ps, TNS 0.0 ps, hold WNS 25.0 ps, TNS 0.0 ps
   cts_shift: repaired slow setup WNS 5.0 ps, TNS 0.0 ps, hold WNS 34.6 ps, TNS 0.0 ps
   cts_shift: repaired fast setup WNS 186.0 ps, TNS 0.0 ps, hold WNS 23.8 ps, TNS 0.0 ps

The tree stage put in 6,390 hold buffers, as in ``top-route-7``.

Global route overflow
---------------------

The global route with the platform's 0.25 layer adjustment went into the
router's overflow repair and ran all 50 of its extra iterations in about 100
minutes. The router then took the non-default rule off one clock net and
started its extra iterations again::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_dist01/clk_coef

so it was stopped. A second global route with 0.15 beside it ran the same
way and was stopped after 48 iterations. Since
the router prints no figure between iterations, a short global route of the
same database with two extra iterations was run to see where the overflow
lies::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1146621        229201           19.99%             4 /  0 / 1785
   M4             1106654        312213           28.21%             4 /  1 / 7824
   M6              760352        146696           19.29%             5 /  1 / 22496
   Total          6920771       1093774           15.80%            16 / 14 / 32839

Of its 10,610 congested cells, 9,953 were horizontal edges with no capacity
inside the tiles' boxes, over the two middle tiles of each row, where only M7
(vertical) is open. The nets with the most congested cells were the threshold
sets (``set_thresh``, 4,280) from ``eec_adapt`` in the west pocket, and each of
them ran through a repeater in the channel between the two middle columns::

   set_thresh\[100\] u_adapt/_05520_/Y (187,45) -> wire1840/A (308,47), u_dist01/coef_thresh\[100\] (204,46)
   net1851           wire1864/Y (309,45) -> wire1863/A (416,45)

``repair_design -max_wire_length 200`` at placement puts the repeaters of the
broadcast on the straight line from the west pocket to the east pocket, over
the tiles, and legalization moves them to the nearest rows, which are those
of the central channel. From there the wires reach the pockets only around
the tile bodies. The central channels held 150 such repeaters (98 in the
south row and 52 in the north) and 30 clock delay buffers.

Two fixes were judged at this point:

.. list-table::
   :header-rows: 1

   * - try
     - result
   * - no rows in the central channels beside the tile bodies (floorplan)
     - rejected at the tree stage: setup -34.2 ps at SS after repair with a
       15 ps hold margin (8,031 hold buffers), and at the 30 ps margin the
       repair stopped with RSZ-0060 after 9,490 buffers; the clock root from
       the middle of the south edge lost the channel's rows
   * - the 141 repeaters moved to the nearest of the south margin, the row
       channel and the north strip, on the ``5_0_shift`` database
     - overflow after two extra iterations 5,837, against 32,839

The second went into the flow: the placement stage moves every resizer
repeater that stands in a central channel beside a tile body to the nearest
lane after each repair (7 after ``repair_design``, 130 after the setup
repair), before legalization.

Run top-route-9
---------------

The same top with the move (``make TOP=build/eec_top9``, commit 863c2db)
reads the same placement slack (+32.0 ps) and after the tree::

   cts: repaired slow setup WNS -4.1 ps, TNS -7.1 ps, hold WNS 41.1 ps, TNS 0.0 ps
   cts: repaired fast setup WNS 106.7 ps, TNS 0.0 ps, hold WNS 26.2 ps, TNS 0.0 ps
   cts_shift: repaired slow setup WNS 6.8 ps, TNS 0.0 ps, hold WNS 34.6 ps, TNS 0.0 ps
   cts_shift: repaired fast setup WNS 186.0 ps, TNS 0.0 ps, hold WNS 15.6 ps, TNS 0.0 ps

with 6,403 hold buffers. The short global route gave 5,591 of overflow after
two extra iterations (M6 4,071, M4 1,054). What is left lies at the east edge
of the west pockets (x near 209 um) and the west edge of the east pockets
(x near 413 um), on the threshold and energy sets and the equalizer lanes
(``blk_data``), where wires leave a pocket towards a tile body.

The full global route of this run was in its overflow repair when these
figures were committed (25 of 50 extra iterations after 25 minutes, with no
clock net's rule dropped yet); its result was not read. The next step is its
congestion report, and then the lanes where the pockets' wires meet the tile
bodies.
