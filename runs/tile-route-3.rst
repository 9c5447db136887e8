Tile rebuilt with a bounded route on twelve threads (tile-route-3)
=================================================================

The build folder of run ``tile-route-2`` was gone, so the tile was built
again from synthesis (``make views-tile``, commit 0f50945) with the scripts
of that run and one change: the detailed route runs on twelve threads and
stops after its 24th iteration. In ``tile-route-2`` the route took 4 hours
14 minutes on six threads, its last 42 iterations holding the same 2 markers,
which the hold ECO then routed away.

Every stage up to the global route gave the figures of ``tile-route-2``::

   floorplan: box snapped                     145.800 x 85.860 um
   floorplan: swapped utilization of the L        55.7%
   place: slow setup WNS 78.2 ps, TNS 0.0 ps, hold WNS 30.7 ps
   global_route: no overflow
   global_route: repaired slow setup WNS 8.9 ps, TNS 0.0 ps, hold WNS 9.7 ps, TNS 0.0 ps
   global_route: repaired fast setup WNS 293.4 ps, TNS 0.0 ps, hold WNS -0.2 ps, TNS -0.3 ps

Detailed route
--------------

The route took 58 minutes. Its first five iterations left the same marker
counts as on six threads (16,473, 2,873, 2,443, 62 and 10), and the later
ones differ a little, so this is a different route from that of
``tile-route-2``::

   iterations 6 to 16   5 markers
   iteration 17         9
   iterations 18, 19    3
   iterations 20 to 24  2
   detail_route: 2 DRC markers after the last iteration

The hold ECO put in 391 buffers and its route ended with no marker after
five passes. The second hold round, on the extracted wires, found 87
endpoints and took 42 minutes on six threads to route its changes (558, 137,
119, 2, 2 and then 0 markers)::

   finish: slow setup WNS 9.9 ps, TNS 0.0 ps, hold WNS -3.6 ps, TNS -3.6 ps   (5_4_extract)
   finish: fast setup WNS 308.1 ps, TNS 0.0 ps, hold WNS -6.7 ps, TNS -63.2 ps
   finish: 46178 cells, 6021.2 um2, LVT 46103, RVT 0, SLVT 75 (0.2%)          (6_final)
   finish: slow setup WNS 9.6 ps, TNS 0.0 ps, hold WNS 8.6 ps, TNS 0.0 ps
   finish: fast setup WNS 307.5 ps, TNS 0.0 ps, hold WNS 5.6 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - finished tile (own flow)
     - tile-route-2
     - tile-route-3
   * - SS setup WNS (ps)
     - +9.5
     - +9.6
   * - SS hold WNS (ps)
     - +8.8
     - +8.6
   * - FF hold WNS (ps)
     - +5.5
     - +5.6
   * - cells, cell area (um2)
     - 46,181, 6,021.4
     - 46,178, 6,021.2
   * - detailed route time
     - 4 h 14 min (six threads)
     - 58 min (twelve threads)

The views were written one corner a session, as before.

Sign-off
--------

``make signoff-tile SIGNOFF_FLAGS=--record`` ran on the finished tile at
commit aeeec0f, whose bench has the ``limits`` run and the second shift
pattern, and wrote its figures to ``runs/signoff.csv``::

   SIGNOFF PASS eec_tile-func: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS eec_tile-shift: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - func variant
     - shift variant
   * - setup, hold (worst over modes and corners)
     - +9.6 ps at SS, +5.6 ps at FF
     - the same
   * - power, clock period read from the bench
     - 23.36 mW at 0.888 ns
     - 4.62 mW at 7.103 ns
   * - static IR, VDD and VSS (limit 0.32%)
     - 0.199%, 0.217%
     - 0.063%, 0.049%

The shift variant's period is the one that the second pattern of the shift
run was added for: with one pattern, the functional cycles around the test
sequence outnumbered the shift pulses and the period read 0.888 ns. The runs
took 52 and 84 minutes side by side, beside the top's runs.
