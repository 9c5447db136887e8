Top with the mirrored tiles on the M5 tracks, to global route (top-route-3)
==========================================================================

The top was built again from synthesis at commit 11d017b, on six threads, with
the changes that run ``top-route-2`` called for, and timed by the routed
tile's views (``eec_tile_SS.lib`` and ``eec_tile_FF.lib`` of run
``tile-route-2``), as a build from a clean checkout does:

* every tile origin on the 0.432 um grid, with no extra offset for the
  mirrored tiles (review row I2);
* the repair's incremental global route with the same critical-net ranking as
  the first route;
* no setup repair into scan inputs in the flow, since shift signs them off.

Its detailed route was not started in this session, because the first
detailed-route pass of ``top-route-2`` alone was on course for over an hour.

Floorplan and pins
------------------

::

   floorplan: die 622.566 x 201.748 um
   floorplan: columns at [5.184, 160.704, 316.224, 471.744], channels [9.72, 9.72, 9.72] um, rows at 10.032 and 105.888 um

All 182 M5 pins of every tile now lie on the top's M5 tracks (none off track
in any of the eight tiles, read from the floorplan database), against 364
off-track positions in ``top-route-2``, so the route stage's extra tracks are
no longer needed. The scan shift simulation and the targets check passed on
this run's tree-stage database with the final tile (the record *Own checks and their failing runs*).

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - point
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - placement (ideal clocks)
     - +32.0 / 0
     - +15.9
     -
   * - after the tree and its repair
     - -84.7 / -563.8
     - -77.6
     - -90.9
   * - global route, before repair
     - -68.2 / -875.4
     - -58.8
     - -73.1
   * - global route, repaired
     - -119.1 / -1,020.8
     - +14.0
     - -6.3

The tree took 317 clock buffers and 2 delay buffers before the top's gate,
with a mean insertion of 576.1 ps at SS and 360.4 ps at FF. Its hold repair
stopped after 194 buffers with RSZ-0064, on scan paths inside
``u_dist23`` whose launch and capture branches differ by about 160 ps at FF
(``u_dist23/coef_thresh[33]`` clocked at 332.8 ps, ``vote_sum[4]`` at
492.7 ps), while the repair at global route put in 522 buffers and reached
+6.0 ps on its estimate. The first global route took 55 minutes, with
676,081 um of wire and no overflow.

After the repair, with the ranked incremental route::

   global_route: repaired slow setup WNS -119.1 ps, TNS -1020.8 ps, hold WNS 14.0 ps, TNS 0.0 ps
   global_route: repaired fast setup WNS 68.9 ps, TNS 0.0 ps, hold WNS -6.3 ps, TNS -69.5 ps

against -462.5 ps, -14,041.5 ps and -38.1 ps in ``top-route-2``. The context
lanes are off the worst setup list. 67 slew and capacitance misses are left
(203 in ``top-route-2``), the worst 5.1 ns of slew at
``u_dist23/coef_energy[10]/D``, a coefficient bit that one BUFx2 in
``eec_adapt`` drives to all four pockets, so the broadcast still needs
repeaters that the repair did not place. Every one of the twelve
worst setup paths now starts at the single ``eq_valid`` port, with its 400 ps
input budget, and ends at a pocket's lane or coefficient clock gate or at the
epoch counter of ``eec_adapt``: the one input fans out to all four pockets
across the die in the cycle it arrives (-119.1 ps into ``u_dist67``'s lane
gate). The worst hold is on ``fec_data`` outputs at FF (-6.3 ps), whose
registers in the north strip are clocked early against the port budget's
reference.

The ``eq_valid`` fan-out needs either a smaller input budget from the chip,
which the integration notes would have to state, or a register stage per
pocket, which is an RTL change after the freeze and needs this report as its
reason. Both are left for the next run. The detailed route, GDS and sign-off
of the top have not run.

Detailed route, stopped
-----------------------

The next session ran this run's global-route database on into the detailed
router (``flow/top/detail_route.tcl`` of commit 25edd6a, six threads, at most
30 passes), on the database as written, whose tiles were timed by the tile's
views from before its last hold round. After about 3 minutes of pin access, the
first pass took 76 minutes and left 20,250 markers::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    288      0    326      0    515      0    592      0
   EOL                  0    143      0     37      0    158      0    316      0    129      0     75
   Metal Spacing       14     68      0    562      0    231      0   1346      0   3391      0    237
   Recheck              4   1102      0    925      0    620      0    461      0    255      0     46
   Short                0    224     27    265     65    442    195    848    191   1447     90    427
   eolKeepOut           0    885      0    112      0   1040      0    923      0    904      0    324

Its second pass had reached half of the die after 43 minutes, at the same
rate, when the run was stopped to give its cores to run ``top-route-4``. A
route of 30 passes at that rate would not have ended in the session, and the
router writes nothing before it ends. The markers lie mostly on M5 and M6 and
on the cuts from V3 up, which the top's only horizontal room (the 10 um
channels, the south margin and the north strip, with M6 blocked over the
tiles) and the grid's via stacks from the M2 rails to the M7 straps share.
That reading is from the table alone; no marker map was drawn.

.. image:: img/top_route3_cts.png
   :width: 600
