Top with eq_valid off the clock gates, to a one-pass detailed route (top-route-4)
=================================================================================

The top was built again from synthesis at commit cbb6efb (route stage from
commit adf1e97, global route from c7dc32b), timed by the final tile's views
(run ``tile-route-2`` after its second hold round), with the changes that run
``top-route-3`` called for:

* ``eec_distribute``: the lane registers take every word without a clock
  gate, and the coefficient gate's enable no longer holds ``eq_valid``
  (the record *RTL freeze*, changes after the freeze);
* ``eq_valid``'s pin under the west pocket, which holds the epoch counter of
  ``eec_adapt``;
* the tree stage removes the delay buffers that the tree builder put in front
  of the APB clock mux's test input and taps that input by arrival;
* repair inserts repeaters on every net longer than 200 um;
* the functional SDC drops setup from the scan inputs to either clock.

Synthesis and floorplan
-----------------------

13,327 cells after synthesis (1,888.2 um2), 26 clock gates, 3,640 flops::

   floorplan: die 622.566 x 201.748 um
   floorplan: 1378 pins, 926 south, 365 north, 87 west

Placement
---------

::

   place: worst slack max 34.1, worst slack min 16.0, tns max 0.0

Clock tree
----------

The tree took 313 clock buffers and no delay buffer before the top's gate.
The tree stage removed 34 delay buffers in front of the APB clock mux's test
input and moved the input up the top's tree::

   cts: APB tree 102.3 ps behind the mux at SS over 74 registers, target 564.1 ps
   cts: APB clock mux's test input on delaynet_51_clk, 9.2 ps from the target
   cts: tree slow setup WNS -71.5 ps, TNS -229.1 ps, hold WNS -153.1 ps, TNS -28312.7 ps
   cts: repaired slow setup WNS 14.0 ps, TNS 0.0 ps, hold WNS 8.4 ps, TNS 0.0 ps
   cts: repaired fast setup WNS 122.2 ps, TNS 0.0 ps, hold WNS 4.4 ps, TNS 0.0 ps

against -84.7 ps of setup and -90.9 ps of hold at FF after the tree's repair
in run ``top-route-3``, whose hold repair had stalled. The repair put in 4,030
hold buffers, most of them on the equalizer lanes, whose input registers sit
at the tree's leaves against a minimum input delay of zero.

Global route
------------

The first global route took 37.6 minutes, with 683,686 um of wire and no
overflow::

   global_route: routed slow setup WNS -56.6 ps, TNS -1689.6 ps, hold WNS -6.7 ps, TNS -14.4 ps
   global_route: routed fast setup WNS 63.1 ps, TNS 0.0 ps, hold WNS -33.7 ps, TNS -2166.1 ps

The first attempt at this stage (commit adf1e97) then repaired and routed the
changes, counted 66 slew and capacitance misses on the new routes, and
stopped in a second repair round with ``GRT-0183`` (heap underflow in the 3D
maze route of net ``net8503``). That round was dropped (commit c7dc32b) and
the stage run again from the tree's database.

After the repair and the ranked incremental route::

   global_route: 66 slew and capacitance misses after the repaired route
   global_route: repaired slow setup WNS -53.4 ps, TNS -231.6 ps, hold WNS -1.6 ps, TNS -1.6 ps
   global_route: repaired fast setup WNS 72.6 ps, TNS 0.0 ps, hold WNS -36.3 ps, TNS -352.7 ps

against -119.1 ps, -1,020.8 ps and -6.3 ps in run ``top-route-3``. No path
ends at a pocket's clock gate any more. The worst setup paths are the
coefficient broadcast from ``u_adapt/next_epoch[1]`` into the far north-east
pocket (-53.4 ps into ``u_dist45/coef_thresh[87]``), ``eq_valid`` into that
pocket's ``blk_valid`` and ``coef_load`` registers (-40.6 and -39.8 ps), now
that the port sits under the west pocket, and the phase counter into that
pocket's stagger gate (-26.0 ps). The worst hold at FF is on scan hops
between lane registers in ``u_dist01`` (-36.3 ps, ``blk_data[57]`` to
``blk_data[58]``). The broadcast and the valid need a register stage on the
way east, or their sources nearer the die's middle; neither is in this run.

Detailed route
--------------

The route stage ran at commit 55801e0 on twelve threads, with the router
stopped after its pass 1 (two passes; the router counts from 0), called
directly with the make rules' settings, because the functional SDC had
changed after the placement (the bound on the scan inputs' crossing to
``pclk``, commit 55801e0) and make would have rebuilt the top from its
placement. The flow's own timing is not changed by that edit: its mode file
sets setup false into every SI pin, which the new bound only ends at. The
first pass took 39.5 minutes and left 19,522 markers; the second left 2,166:

::

   pass 0 (39.5 minutes)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    260      0    411      0    524      0    434      0
   EOL                  0    141      0     53      0    187      0    316      0    112      0     60
   Metal Spacing       18     89      0    497      0    262      0   1284      0   3386      0    243
   Recheck              5   1112      0    842      0    551      0    391      0    216      0     40
   Short                0    214      7    226     43    497    227    901    179   1315     60    304
   eolKeepOut           0    807      0    115      0   1230      0    988      0    776      0    199

   pass 1 (38.2 minutes)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     75      0     98      0     20      0      6      0
   EOL                  0     29      0     14      0     35      0     27      0     11      0      1
   Metal Spacing        2     10      0    218      0     32      0     89      0     52      0     14
   Recheck              5    160      0     98      0     10      0      0      0      0      0      0
   Short                0     14      1     80      1    104     42     76     41    196      0      3
   eolKeepOut           0    150      0     31      0    299      0     80      0     39      0      3

The second pass took the markers from 19,522 to 2,166, so the route was
converging when it was stopped; the next passes are left to the next run. A
first start of this stage was stopped after a minute by this session's own
clean-up of run ``top-route-3`` and started again.

Finish
------

Fill, extraction and the flow's own functional timing on the extracted top
(``flow/top/finish.tcl``, run directly like the route stage, on twelve
threads)::

   finish: 22253 cells, 3276.5 um2, LVT 21980, RVT 0, SLVT 273 (1.2%)
   finish: slow setup WNS -196.9 ps, TNS -5475.8 ps, hold WNS -20.7 ps, TNS -103.0 ps
   finish: fast setup WNS 48.4 ps, TNS 0.0 ps, hold WNS -74.1 ps, TNS -1740.5 ps

Setup lost 143.5 ps from global route to extraction, all on the coefficient
broadcast from ``u_adapt`` to the east pockets (-196.9 ps into
``u_dist45/coef_thresh[87]``, -124.6 ps into ``u_dist23``), whose routed
wires run through the crowded channels. The worst hold at FF is on the scan
hops between lane registers in ``u_dist01`` (-74.1 ps), which the flow's
repair had brought to -36.3 ps on the global route's estimate. The stream
stage wrote the GDS with the tile's layout merged (170 cells).

The targets check passed on it (the record *Own checks and their failing runs*).

What the next run needs, from these reports:

* the coefficient broadcast to the east pockets: a register stage on the
  way, or its source in the middle of the die;
* ``eq_valid`` into the far pockets: the same;
* the scan hops in ``u_dist01``: hold repair with the routed wires (an ECO
  round on the routed database, as the tile has);
* more detailed-route passes: the markers fell from 19,522 to 2,166 in the
  second.

.. image:: img/top_route4_final.png
   :width: 600

Sign-off
--------

``signoff run signoff/eec_top.toml`` ran in full on this database at commit
b08cdbb, in the workload variant (``-j 8 --record``, 62 minutes) and in the
shift variant (``-D activity=shift -D tile_run=so_tile_full_shift``). The
first start of the shift variant was stopped by the kernel's out-of-memory
killer (its Python process held 21.6 GB) while a trial detailed route ran
beside it, and it was run again from a checkout of b08cdbb, since the shift
constraints of later commits name a 13th top chain that this database lacks.

Both variants fail on the same checks, since they share the database, the
modes and the timing; they differ in the workload that drives power and IR.
The shift variant's result::

   SIGNOFF FAIL eec_top-shift (not signed off): 5 passed; failed: gatesim, size,
   equiv, grid, antenna, power, ir, corners, parasitics, sdc, constrained,
   exceptions, record; open: rtl, structure, crossings, placement, macros,
   routing, drc, lvs, slack, clocks, electrical, levels

It read 41.9 mW at SS for the shift run (37.3 mW of it in the tiles, each at
the 4.66 mW of the tile's own shift run) and a static drop of 0.62% on ``VDD``
and 0.45% on ``VSS``. It took 164 minutes beside the next run's detailed
route.

The workload variant's result::

   SIGNOFF FAIL eec_top-func (not signed off): 6 passed; failed: gatesim, size,
   equiv, grid, antenna, power, ir, corners, parasitics, sdc, constrained,
   exceptions, record; open: rtl, structure, crossings, placement, macros,
   routing, drc, lvs, slack, clocks, electrical, levels

Every check in the failed list failed only because its pending row had
nothing left to cover: they pass on this database. What remains open:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - cause
   * - slack
     - setup -196.9 ps at SS in func and capture (96 endpoints); hold -119.3 ps
       at FF in func (744 endpoints, ``eq_data`` into the lane registers of
       ``u_dist01``); hold -171.9 ps at SS in shift (``scan_in`` into the
       tiles' chains); setup -55.2 ps at SS in shift (phase counter into
       ``u_dist45``'s stagger gate)
     - the decoded coefficient offer; the lane registers' clock skew; the
       flow repairs only the functional mode
   * - clocks
     - port-register skew 232.2 ps at SS against 44.4 ps (220 of 1,252
       registers, the worst ``u_dist01/blk_data[58]``); clock slew 68.1 ps at
       TT against 60 ps on 6 pins
     - long leaf nets of the top's tree in ``u_dist01``
   * - electrical
     - 265 pins over the slew limit at SS, the worst 3.66 ns at
       ``u_dist45/coef_energy[10]``
     - the coefficient broadcast, left after the global route's repair
   * - routing, drc, lvs
     - 1,914 router markers; 77,988 markers in 21 rules beyond a stock
       block's, on 265 of the die's 1,323 windows; 49 shorts, one of them
       joining ``VDD`` and ``VSS``
     - the detailed route stopped after two passes
   * - crossings, structure, rtl
     - 764 crossings with no entry; 10 unread APB inputs; 4 registers whose
       next state differs through bit 187 of the coefficient slots
     - entries missing from the configuration (added since; see below)
   * - placement, macros
     - check_placement reports padding on the eight tiles; 485,729 overlaps
       between the tiles and the pockets' cells
     - sign-off takes each tile's bounding box, and the pockets fill the
       tiles' notches (``signoff/pending``, a tool row)
   * - levels
     - the tile's reports are older than the top's RTL
     - the tile's bench is the top's bench; its sign-off was run again

Power and IR passed: 202.5 mW at SS for the workload (186.9 mW of it in the
tiles), and a static drop of 1.62% on ``VDD`` and 0.98% on ``VSS`` against
2.08%, from the 26 bump pads of each rail.

The configuration entries that the crossings, structure and rtl checks lacked
were written after this run and tried on this database with ``--only
crossings,structure`` (shift mode read from the constraints of b08cdbb):
both passed, with every crossing listed. They are the reset handshake and the
request and acknowledge toggles as synchronizers, the held request and the
read data as qualified by them, the scan inputs into the tiles' chain heads
and one top chain's tail on an APB register as other (taken on their written
reasons), the unread APB inputs (word-aligned addresses, no writable field
above bit 23), and bit 187 of the coefficient sets (Qtrunc of the
single-symbol pattern is 32 for every C) with ``square[0]`` (never read) as
registers that synthesis removes.

