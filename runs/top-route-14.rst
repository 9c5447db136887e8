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

Detailed route
--------------

The route (six passes, twelve threads, 47 minutes) went::

   route passes, top-route-14:  11832 2277 1884 175 107 74
   route passes, top-route-13:  11515 2589 2360 328 202 189

.. list-table::
   :header-rows: 1

   * - markers after six passes
     - top-route-13
     - top-route-14
   * - all
     - 189
     - 74
   * - M6 shorts
     - 67
     - 37
   * - within 2 um of a tile's vertical edge
     - 65
     - 43

The strips took the markers of the open walls' length down, and those left
gather where the wall meets the notch's ceiling: 15 of the 37 M6 shorts lie
at x = 207.6 to 209.3 um and y = 54.2 to 57.3 um, just inside the corner of
tile 1's L (its wall at x = 209.304 um, the notch's ceiling at about
52.9 um), 3 more at the same wall near y = 153 um, and 15 at the wall of
tiles 2 and 5 at x = 413.2 to 413.4 um near y = 54, 60 and 150 um. Each is a top wire on M6 that starts
inside the L and meets the tile's VDD or VSS rail. The strips run along the
vertical edges only, so a wire can still drop from M7 over the body just
above the ceiling. Not tried yet: a strip along each ceiling as well.

The extraction before the rounds::

   finish: 26782 cells, 3482.0 um2, LVT 26576, RVT 0, SLVT 206 (0.8%)
   finish: slow setup WNS -37.6 ps, TNS -440.1 ps, hold WNS 10.6 ps, TNS 0.0 ps
   finish: fast setup WNS 153.6 ps, TNS 0.0 ps, hold WNS -10.3 ps, TNS -823.2 ps

against -51.8 ps, +11.6 ps and -10.3 ps on ``top-route-13``.

The functional round
--------------------

Its first try stopped on a pin without an access point, as the rule allows::

   hold: stopped at u_dist67/blk_data\[252\]$_DFF_P_/SE without an access point, net2304 written to build/eec_top/reports/hold_func_access_nets.txt

make ran it again from its input with that net unrouted. The new sizing
step and the repair::

   hold: 37 drivers of nets over the slew limit on the extraction, 31 sized up
   hold: func round slow setup WNS 3.2 ps, TNS 0.0 ps, hold WNS 3.4 ps, TNS 0.0 ps
   hold: func round fast setup WNS 183.3 ps, TNS 0.0 ps, hold WNS 1.9 ps, TNS 0.0 ps
   hold: 620 new cells, 46 resized or moved, 729 nets unrouted

The round's route ran six passes (1,957, 350, 302, 38, 19, 19 markers),
against 33 left by the same round on ``top-route-13``. The extraction after
it::

   finish: 27399 cells, 3546.1 um2, LVT 27193, RVT 0, SLVT 206 (0.8%)
   finish: slow setup WNS 5.4 ps, TNS 0.0 ps, hold WNS 0.7 ps, TNS 0.0 ps
   finish: fast setup WNS 187.6 ps, TNS 0.0 ps, hold WNS -9.0 ps, TNS -95.2 ps

against +6.6 ps, +7.7 ps and -2.3 ps on ``top-route-13``. These figures are
in the flow's view of func, with 19 ps more hold uncertainty at the tiles'
clock pins; the FF hold miss has not been traced to its paths.

Not finished
------------

The shift round started on this extraction, and its route's first pass left
806 markers in 14 minutes. It had not finished at this record's commit, so the skew stage, fill, the final extraction, GDS, the
views, sign-off and the project's own checks have not run on this top. A
stop ends the round; make starts it again from the functional round's
extraction, whose stamps hold.

.. image:: img/top_route14_func.png
   :width: 600
   :alt: top after the functional round, cells coloured by unit, tiles drawn as their L outlines

The database after the functional round (``5_4_hold.odb``), drawn by
``flow/report/dump_boxes.py`` and ``flow/report/layout_image.py``.
