Tile on the 58% outline, to detailed routing (tile-route-2)
============================================================

The tile was built again from synthesis at commit 2039f51 (``make finish-tile
views-tile`` on six threads), with the changes that run ``tile-route-1``
called for:

* the whitening coefficient register duplicated for each group of seven
  positions, kept apart in synthesis (32 coefficient flops in the netlist, 8
  before), since every failing endpoint of ``tile-route-1`` started at the one
  register;
* the L sized for 4% growth after the scan swap instead of 10%, so that the
  routed tile lands near 58% of the L;
* M5 and M6 straps at 2.7 um instead of 5.4 um, for the static IR miss;
* a slew margin of 20 ps in repair for the scan-enable tree, a 15 ps setup
  margin at the tree and global-route repairs, and a clock-path slew limit of
  50 ps with smaller sink clusters at the tree.

Flow
----

::

   floorplan: box snapped                     145.800 x 85.860 um
   floorplan: L area snapped                    10432.0 um2
   floorplan: swapped utilization of the L        55.7%
   place: slow setup WNS 78.2 ps, TNS 0.0 ps, hold WNS 30.7 ps
   cts: 20 clock gates, 4156 registers
   cts: repaired slow setup WNS 41.8 ps, TNS 0.0 ps, hold WNS 1.8 ps, TNS 0.0 ps
   cts: repaired fast setup WNS 305.1 ps, TNS 0.0 ps, hold WNS 3.4 ps, TNS 0.0 ps
   cts: slow mean insertion delay 241.1 ps
   global_route: no overflow
   global_route: repaired slow setup WNS 8.9 ps, TNS 0.0 ps, hold WNS 9.7 ps, TNS 0.0 ps
   global_route: repaired fast setup WNS 293.4 ps, TNS 0.0 ps, hold WNS -0.2 ps, TNS -0.3 ps

.. list-table::
   :header-rows: 1

   * - point
     - SS setup WNS (ps), tile-route-1
     - SS setup WNS (ps), tile-route-2
     - FF hold (ps), tile-route-2
   * - placement (ideal clocks)
     - +28.8
     - +78.2
     - +14.9
   * - after the tree and its repair
     - +7.5
     - +41.8
     - +3.4
   * - global route, repaired
     - -50.9
     - +8.9
     - -0.2

The duplicated coefficient took the whitening products off the critical list:
the worst placed paths now run through the selector's energy compare
(``u_select/full_energy`` into ``g_finish``, +78.2 ps) and the matched filter's
own coefficient register (``u_match/coefficient[3]``, +79.0 ps). The cell area
reached 6,023 um2 after global route, 57.7% of the L, against 54.8% in
``tile-route-1``. Global route used 55.7% of M2, 41.2% of M3, 28.4% of M4,
7.2% of M5 and 5.4% of M6, with no overflow.

Hold at FF ended at -0.2 ps after the global-route repair, although the repair
itself reached +6.0 ps on its estimate: legalization and the incremental route
took the margin back, as they took 2.6 ps at the tree stage. A hold ECO on the
routed database (``flow/tile/eco.tcl``, stage ``5_3_eco``) was added for this,
with a 10 ps margin. Tried on the global-route database of this run, with the
detailed route left out, it put in 455 hold buffers, moved 870 cells and
reached +10.0 ps at FF on the guides' estimate, with setup unchanged at
+15.0 ps. It has not run on a routed database yet.

Detailed route did not converge
-------------------------------

The router's first iterations took 25 to 29 minutes each on six threads,
against about 100 minutes for the whole route of ``tile-route-1``, and it
then held 5 markers (4 metal-spacing markers on M2 and 1 on M5) from the 6th
iteration on:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers after it
   * - 0
     - 16,473
   * - 1
     - 2,873
   * - 2
     - 2,443
   * - 3
     - 62
   * - 4, 5
     - 10
   * - 6 to 20
     - 5
   * - 21 to 49
     - 2

The router runs until no marker is left or to its 64th iteration, and it
writes nothing before it stops, so the run was left going. It held 2 markers
from the 21st iteration to at least the 49th, at about 2 minutes an
iteration. The markers' places are not known, because the router writes its
report only at the end. The hold ECO now routes again whatever markers the
routed tile still has. A bound on the router's iterations is the next change
to weigh; it was left out of this run's flow so that the committed scripts
rebuild this run's database. The causes to look at next are the
denser L (55.4% placed, against 52.6% in ``tile-place-1``) and the M5
straps at half the pitch, which take M5 tracks beside the M2 to M5 via stacks.

Not run on this database: finish, views, sign-off, the scan shift simulation
on the final netlist and flat timing.
