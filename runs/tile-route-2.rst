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
from the 21st iteration on, at about 2 minutes an iteration, and ended after
4 hours 14 minutes of routing with those 2 markers::

   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0200] Skipping iteration 63
   [INFO DRT-0198] Complete detail routing.
   detail_route: 2 DRC markers after the last iteration

Both are metal-spacing markers on M2 between the port net ``coef_c[3]`` and
the outline's obstruction at the notch wall (x = 97.2 um, at y = 8.95 and
19.16 um), so the router reaches that pin on M2 along the wall and cannot
keep its spacing to the edge. The hold ECO now routes again whatever markers
the routed tile still has. A keep-out for M2 along the notch wall and a bound
on the router's iterations are the next changes to weigh; the bound was left
out of this run's flow so that the committed scripts rebuild this run's
database.

Routed tile before the ECO
--------------------------

The hold ECO (``make views-tile``) then started on the routed database. Its
guides' estimate before repair read::

   eco: routed fast setup WNS 293.5 ps, TNS 0.0 ps, hold WNS -0.5 ps, TNS -0.9 ps
   eco: 391 new cells, 720 moved, 1157 nets unrouted

Its incremental route had not finished when this record was written: the
first of its iterations left 2,340 markers, since the 720 moved cells took
their routed neighbours' nets with them. Placing the hold buffers without
moving routed cells is the next change to weigh. To read
the routed tile's extracted timing meanwhile, ``flow/tile/finish.tcl`` ran
unchanged on the routed database without the ECO, in a folder of its own
(``build/tile_probe``)::

   finish: 45698 cells, 5986.2 um2, LVT 45623, RVT 0, SLVT 75 (0.2%)
   finish: slow setup WNS 9.7 ps, TNS 0.0 ps, hold WNS -2.1 ps, TNS -4.0 ps
   finish: fast setup WNS 308.2 ps, TNS 0.0 ps, hold WNS -5.5 ps, TNS -128.3 ps

.. image:: img/tile_route2.png
   :width: 480

Setup at SS is met on the routed and extracted tile, +9.7 ps against -41.5 ps
in ``tile-route-1``. Hold misses by 5.5 ps at FF and 2.1 ps at SS, on the
input ports ``coef_thresh`` into ``u_dfe/dfe_threshold``, which is what the
ECO's 10 ps margin is for. The cells cover 57.4% of the L before the ECO. The
picture is drawn from that database with ``flow/report/dump_boxes.py`` and
``layout_image.py``.

Hold ECO without moving routed cells
------------------------------------

The ECO was then changed to lock every routed cell while the new buffers are
legalized, and to route again the nets of the routed tile's markers
(``coef_c[3]``). It ran at commit c7126fd on six threads (``make eco-tile``,
then ``make views-tile``)::

   eco: routed fast setup WNS 293.5 ps, TNS 0.0 ps, hold WNS -0.5 ps, TNS -0.9 ps
   [INFO RSZ-0032] Inserted 391 hold buffers.
   eco: 391 new cells, 0 moved, 1 nets unrouted
   eco: 0 DRC markers after the last iteration
   finish: 46089 cells, 6014.7 um2, LVT 46014, RVT 0, SLVT 75 (0.2%)
   finish: slow setup WNS 9.9 ps, TNS 0.0 ps, hold WNS -3.7 ps, TNS -3.7 ps
   finish: fast setup WNS 308.0 ps, TNS 0.0 ps, hold WNS -7.2 ps, TNS -65.9 ps

The resizer had already taken the wires off the nets that it split, so only
``coef_c[3]`` lost its wires by the script. The router needed four passes and
55 minutes (618, 153, 139 and then 0 markers), and the two markers at the
notch wall went with the reroute of ``coef_c[3]``.

.. list-table::
   :header-rows: 1

   * - routed and extracted
     - before the ECO
     - after the ECO
   * - SS setup WNS (ps)
     - +9.7
     - +9.9
   * - SS hold WNS (ps)
     - -2.1
     - -3.7
   * - FF hold WNS, TNS (ps)
     - -5.5, -128.3
     - -7.2, -65.9
   * - DRC markers
     - 2
     - 0
   * - cells, cell area (um2)
     - 45,698, 5,986.2
     - 46,089, 6,014.7

Hold is still missed on the same ports. The repair worked on the guides'
estimate, which read the routed tile's worst hold at -0.5 ps where extraction
reads -5.5 ps, so its 10 ps margin did not reach these ports. Every one of the 20 worst is a ``coef_thresh`` input into
``u_dfe/dfe_threshold`` through its port buffer alone, for example::

   20.0  152.1 v input external delay
   18.6  172.9 v input3033/Y (BUFx2_ASAP7_75t_L)
    5.8  178.7 v u_dfe/dfe_threshold[16]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
  175.4  175.4   clock network delay (propagated)
   -7.2   slack (VIOLATED)

The cells cover 57.7% of the L. The routed tile's abstract is byte for byte
the one that the top was built on. A full sign-off of this database (commit
c7126fd, both power variants) failed only on these hold misses, by 7.13 ps at
FF in every mode (29 of 8,332 endpoints) and 3.31 ps at SS, besides pending
rows that no longer failed. Its func run's bench compiled a trial change of
``eec_regs`` that was in the working tree then and was withdrawn, so that
run's bench and power figures are not taken from here. Setup, DRC, LVS, equivalence, gate-level
simulation, clocks and electrical rules passed.

Second hold round on the extracted wires
----------------------------------------

The flow now fills and extracts the ECO's database (stage ``5_4_extract``,
``flow/tile/finish.tcl`` under another name), repairs hold on those
parasitics with a 6 ps margin and only the new buffers legalized (stage
``5_5_hold``, ``flow/tile/hold.tcl``), and finishes that database. It ran at
commit 3abf04f::

   hold: extracted fast setup WNS 308.0 ps, TNS 0.0 ps, hold WNS -7.2 ps, TNS -65.9 ps
   [INFO RSZ-0046] Found 89 endpoints with hold violations.
   hold: 47442 cells, 0 routed cells moved
   hold: 0 DRC markers after the last iteration
   finish: 46181 cells, 6021.4 um2, LVT 46106, RVT 0, SLVT 75 (0.2%)
   finish: slow setup WNS 9.5 ps, TNS 0.0 ps, hold WNS 8.8 ps, TNS 0.0 ps
   finish: fast setup WNS 307.7 ps, TNS 0.0 ps, hold WNS 5.5 ps, TNS 0.0 ps

The round added 92 BUFx2 cells (the resizer's own summary reports 9 hold
buffers). The router needed seven passes (495, 131, 107, then 1 marker for
three passes, then 0) and about an hour on six threads, most of it in the
first pass over the whole tile.

.. list-table::
   :header-rows: 1

   * - routed and extracted
     - after the first hold round
     - after the second
   * - SS setup WNS (ps)
     - +9.9
     - +9.5
   * - SS hold WNS (ps)
     - -3.7
     - +8.8
   * - FF hold WNS, TNS (ps)
     - -7.2, -65.9
     - +5.5, 0
   * - DRC markers
     - 0
     - 0
   * - cells, cell area (um2)
     - 46,089, 6,014.7
     - 46,181, 6,021.4

Not run on this database: the scan shift simulation on the final netlist, flat
timing and static IR outside sign-off.

Sign-off
--------

``signoff run signoff/eec_tile.toml --record`` ran on the finished tile at
commit f546111, in both power variants side by side (``-j 3`` and ``-j 2``),
and its figures were written to ``runs/signoff.csv``::

   SIGNOFF PASS eec_tile-func: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS eec_tile-shift: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - item (func variant)
     - measured
   * - setup, worst over modes and corners
     - +9.5 ps at SS (``u_select/full_energy[10]`` into ``g_finish[3]``)
   * - hold, worst over modes and corners
     - +5.5 ps at FF
   * - static IR, workload at 23.36 mW
     - 0.199% VDD, 0.217% VSS (limit 0.32%)
   * - clock slew, port skew
     - 50.7 ps at TT (limit 60), 24.5 ps at SS (limit 44.4)
   * - DRC, LVS, equivalence, gate-level simulation
     - pass

The shift variant gave 0.063% (VDD) and 0.049% (VSS) of static IR at
4.66 mW. The func run took 56 minutes and the shift run 85, side by side. In
the first sign-off of this tile, before the second hold round, the shift
variant's power check read the tile's clock in the shift run at 0.888 ns
against the mode's 7.1104 ns and failed, so that run had no shift IR; this
run read 7.1032 ns and passed. The cause of the first reading was not found.

Sign-off on the top's later RTL
-------------------------------

The tile's bench is the top's bench, so sign-off's ``levels`` check at the
top found the tile's reports older than the top's RTL once ``eec_distribute``
and ``eec_adapt`` had changed. Both variants were run again on the same
database and GDS::

   SIGNOFF PASS eec_tile-func: 26 passed
   SIGNOFF PASS eec_tile-shift: 26 passed

The workload variant started at commit 419cb90, and ``eec_adapt`` changed
again (commit 3d7cde5) while it ran, after its bench had compiled: its report
hashes the later file, while its bench ran the earlier one. The top's bench
passed on both versions, and the shift variant ran wholly on the later RTL
(commit f1891f5).
