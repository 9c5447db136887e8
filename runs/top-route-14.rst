Run top-route-14: the top on the tile of the threshold repair
=============================================================

The build folder was empty, so make built the top from synthesis on the RTL
of 86aafe2 (the top's RTL is unchanged by the threshold repair) and the tile
of run ``tile-route-4``, with the flow of commit 227f5fb. Its synthesis,
floorplan and grid ran while the tile was routed: the tile's abstract is the
same file from its floorplan and its final database, so the top's floorplan
stamp held, and the stages from global placement on waited for the tile's
views.

Against run ``top-route-13`` the flow has two changes:

* Global route blocks M7 from 1.2 um inside each vertical edge of every
  tile's L to the first M7 track outside it (24 strips), so that wires drop
  from M7 to M6 in the notch and not over the tile's body or on the track
  beside a wall, where ``top-route-13`` left most of its markers.
* The repair rounds size up the driver of every net that misses the slew
  limit on the extraction, before ``repair_design``, which had passed such
  nets unchanged.

Clock tree and global route
---------------------------

::

   cts: repaired slow setup WNS -13.6 ps, TNS -88.9 ps, hold WNS 22.1 ps, TNS 0.0 ps
   cts: repaired fast setup WNS 127.1 ps, TNS 0.0 ps, hold WNS 11.9 ps, TNS 0.0 ps
   global_route: 16 M6 blockages over the tiles
   global_route: 24 M7 strips along the tiles' edges
   global_route: no overflow
   global_route: routed slow setup WNS -87.5 ps, TNS -1139.7 ps, hold WNS -6.9 ps, TNS -31.3 ps
   global_route: 10 slew and capacitance misses after the repaired route
   global_route: repaired slow setup WNS 15.0 ps, TNS 0.0 ps, hold WNS 21.5 ps, TNS 0.0 ps
   global_route: repaired fast setup WNS 125.1 ps, TNS 0.0 ps, hold WNS 14.1 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - after repair
     - top-route-13
     - top-route-14
   * - tree stage, setup at SS
     - -15.8 ps
     - -13.6 ps
   * - tree stage, hold at SS and FF
     - +22.1 ps, +12.8 ps
     - +22.1 ps, +11.9 ps
   * - global route, setup at SS
     - +14.3 ps
     - +15.0 ps
   * - global route, hold at SS and FF
     - +23.3 ps, +14.5 ps
     - +21.5 ps, +14.1 ps
   * - slew and capacitance misses on the guides
     - 26
     - 10
