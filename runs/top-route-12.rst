Repair rounds and final database of run top-route-12
=====================================================

Run ``top-route-12`` (RTL of 47e827f, flow of 1db9b6e up to its extraction)
was detail-routed and extracted in the previous record (*The lanes between the
tiles, and the narrowed coefficient offer*). This record covers its repair
rounds on the extracted wires, the new skew stage, and the first final
database of the current RTL.

The functional round's leaf step
--------------------------------

The functional round resizes the drivers of the leaves that clock port
registers. Each trial read the arrival pin by pin, with a slack query for
every pin, so one judgement of 1,252 port registers took 34 s on this top (a
profile in a session of its own) and the first leaf 29 minutes. The step now
reads every register's clock arrival from one timing update (commit 1fe2226),
and made 36 trials in a few minutes::

   hold: 1252 port registers on 95 leaves, 175 more than 40 ps from the mean of 540.2 ps at SS, the worst 60.4 ps
   hold: 2 clock drivers resized in 36 trials, 155 port registers more than 40 ps from the mean of 540.1 ps at SS, the worst 60.5 ps

The round then finished: setup +7.0 ps at SS, hold +16.2 ps at SS and +2.6 ps
at FF before its route, on extracted wires for the old nets. It added 293
cells, resized or moved 28, and unrouted 416 nets, 70 of them only because the
route's marker report named them. Its route took 65 minutes on twelve threads
(28.5 and 26.7 minutes for the first two passes over the whole top, then under
four each) and left 170 markers, against 180 after the route stage. Rerouting
the marker nets from new guides did not clear them, since 65 of the 170 are
again M6 shorts where a top wire ends inside a tile's L.

Late branches of the tree
-------------------------

Resizing could not bring the late port registers back. Eleven leaves of 16
port registers each lie 48 to 60 ps after the mean at SS, and they hang below
two long-wire buffers, ``wire2697`` (BUFx16f at 207, 37 um, 21 leaves down to
x = 105 um) and ``wire2699``. The leaves' inputs arrive about 40 ps after
those buffers' outputs. A larger leaf driver loads the shared net and delays
its siblings, so the round refused nearly every resize.

``flow/top/skew.tcl`` (stage ``5_6_skew``, commit 3220dd0) comes after the
rounds and swaps the flavour of the leaf driver and up to six buffers above
it: SLVT above a late leaf, RVT above an early one. A swap keeps the cell's
footprint and needs no routing. It is kept where the port registers' total
excess over 38 ps falls, the worst stays below 40 ps or the worst before it,
and setup at SS and hold at SS and FF stay above zero or do not fall.

.. list-table::
   :header-rows: 1

   * - input
     - port registers over 40 ps (SS or FF), before and after
     - over 44.4 ps, SS and FF, after
     - worst, before and after
   * - extracted top, before the rounds
     - 178, 49
     - 0 and 16
     - 60.3, 45.4 ps
   * - functional round's database
     - 155, 94
     - 32 and 36
     - 60.5, 47.3 ps

On the functional round's database the stage made 16 swaps in 184 trials.
Two leaves stay over the limit at both corners, ``clknet_leaf_60_clk_top_regs``
(early, -46.7 ps at SS, already downsized by the round) and
``clknet_leaf_14_clk_top_regs`` (late, +47.3 ps at SS), and
``clknet_leaf_1_clk_top_regs`` at FF (+46.5 ps).

The shift round
---------------

The shift round read hold -26.2 ps at SS and -28.8 ps at FF in shift on the
functional round's database, and repaired it to +14.8 and +8.2 ps with 39
cells. Its route stopped after the first pass::

   [ERROR DRT-1231] Pin u_dist45/coef_thresh\[21\]$_DFF_P_/SE does not have access point

The round never touched that register. The rounds now catch the error, unroute
the pin's net, route the changes again, up to three times (commit a2774e3),
and the shift round's route is given passes up to 20, since it is the top's
last. That round was started again on the same functional round's database.

The shift round, made
---------------------

The shift round then ran under make at commit 705553d, after two changes: each
round's input is filled and extracted first (stages ``5_4_extract`` and
``5_5_extract``), so that the shift round times the nets that the functional
round laid again on their wires, and ``repair_design`` runs in both rounds.
On the extraction after the functional round the round read the same 16 slew
pins as sign-off (541 ps against 320 at ``u_adapt/votes_captured[67]``), and
hold in shift -26.2 ps at SS and -28.9 ps at FF::

   hold: shift round slow setup WNS 19.8 ps, TNS 0.0 ps, hold WNS 14.8 ps, TNS 0.0 ps
   hold: shift round fast setup WNS 212.4 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps
   hold: 51 new cells, 0 resized or moved, 114 nets unrouted

Its route stopped after the first pass (about 35 minutes), as in the first
try, on the same pin::

   [ERROR DRT-1231] Pin u_dist45/coef_thresh\[21\]$_DFF_P_/SE does not have access point
   hold: attempt 1 stopped at u_dist45/coef_thresh\[21\]$_DFF_P_/SE without an access point, net2303 unrouted

``net2303`` is a scan-enable net of ``u_dist45``'s pocket. The round's retry
unrouted it and routed again in the same session: 13,425 markers after that
route's first pass, 2,003 after its fourth and about 1,800 from the fifth to
the twentieth (1,799 at the end: 649 shorts, 331 spacings, 310 end-of-line
keep-outs, 191 cut spacings, 148 left for recheck; 462 on M6 and 390 on M7).
The final database made from it reads setup -93.6 ps at SS in func, hold
+19.9 ps at SS and -0.6 ps at FF, 28,154 cells (1.0% SLVT), and is not used;
it is kept on the machine beside the build, and no sign-off ran on it.

Two findings came from it:

* Pin access run alone on the round's input (``pin_access`` in a session of
  its own, 5 minutes on three threads) finds an access point on every one of
  80,166 cell pins, so the error comes from the router's state during the
  round, not from the placement. The rounds now write the pin's net to
  ``reports/hold_MODE_access_nets.txt`` and stop, and the make stage runs the
  round again from its input with that net unrouted from the start, up to
  three times (commit b53cb41). The fourth try ran so, from the extraction
  after the functional round with ``net2303`` listed: it passed the point
  where the others stopped, with no DRT-1231, and its markers fell from 1,885
  after the first pass to 479, 213, 154 and 109 after the twelfth (the func
  round ended at 170), and stood at 111 in its last pass, the twentieth,
  when it stopped on DRT-1231 at another scan-enable pin
  (``u_dist23/blk_data[89]/SE``, net ``net2280``). The make stage then began
  a fifth try with both nets listed, which the end of the session stopped, so
  the stages after the round (``5_5_extract``, the skew stage, fill and GDS)
  did not run. Every DRT-1231 so far was on the SE pin of a pocket register.
* ``repair_design`` in the rounds does not see the extracted wires: it warns
  ``EST-0027 no estimated parasitics. Using wire load models`` and sizes on
  pin loads alone. In the shift round it inserted 4 buffers and the 16 slew
  pins stayed (533 ps at ``u_adapt/votes_captured[62]`` on the extraction
  after the round). A repair of those pins needs ``estimate_parasitics`` from
  the round's global route before it, or sizing driven by the extracted
  timing; not made.

The skew stage on that database made 18 swaps in 130 trials, from 169 to 49
port registers more than 40 ps from the mean at SS or FF, with 25 at SS and
28 at FF over 44.4 ps.

The shift round, routed
-----------------------

The fifth try of the shift round ran under make at commit b53cb41 (the code
of main at ea265b3), from the extraction after the functional round, with
``net2303`` and ``net2280`` listed in ``reports/hold_shift_access_nets.txt``
from the tries before. It made no DRT-1231. Its route ran twenty passes in
1 h 37 min on twelve threads (peak 26.7 GB), and the markers went::

   1893 493 453 213 179 154 141 138 138 134 111 109 108 108 106 104 101 121 113 109 100

::

   hold: shift round slow setup WNS 19.8 ps, TNS 0.0 ps, hold WNS 14.8 ps, TNS 0.0 ps
   hold: shift round fast setup WNS 212.4 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps
   hold: 2 nets unrouted for pins that a former attempt found without an access point
   hold: 66 more nets unrouted for their router markers
   hold: 51 new cells, 0 resized or moved, 116 nets unrouted
   hold: 100 DRC markers after the last iteration

Make then ran ``5_5_extract``, the skew stage, fill and extraction, and the
stream to GDS (``make build/eec_top12/6_final.gds``, all finished by 15:30
UTC). The folder was then renamed to ``build/eec_top``, with the paths in its
stamps rewritten, and ``make build/eec_top/6_final.odb`` found every stage
current. This final database is the top of record from now on.

::

   finish: 28154 cells, 3620.3 um2, LVT 27886, RVT 3, SLVT 265 (0.9%)
   skew: 15 buffers swapped in 221 trials, 121 port registers more than 40 ps from the mean at SS or FF, the worst 47.8 ps
   skew: slow mean 540.0 ps, 48 port registers over 44.4 ps from it
   skew: fast mean 353.4 ps, 43 port registers over 44.4 ps from it

Own timing of the final database, each mode's constraints alone as sign-off
reads them (OpenSTA in OpenROAD, the tile's routed views, the final SPEF):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - hold at FF
   * - func
     - +60.9 ps
     - +40.5 ps
     - +15.5 ps
   * - capture
     - +60.9 ps
     - +40.5 ps
     - +24.3 ps
   * - shift
     - -107.9 ps
     - +14.9 ps
     - +5.9 ps

Hold now passes in every mode at both corners, and setup in shift fails.
The skew stage, which times func with the test pins free (the flow's view,
which also times the scan and capture paths), read setup -83.2 ps at SS.
Both misses come from two of the round's hold cells:

* ``hold13356``, an HB4xp67 on the fan-out of ``reset_first_n`` into
  ``u_perf``, drives 22 loads and 18.9 fF, with 201 ps of delay and 263 ps
  of slew at SS on the extracted wires;
* ``u_regs/hold13374``, an HB4xp67 of 81 ps, and ``u_adapt/hold12446``, a
  BUFx2 on 33 loads, on the path from ``reset_first_n`` (clk) to
  ``u_adapt/acc_t`` (``scan_clk_top``).

The round read shift setup at +19.8 ps after putting them in, with the new
cells' nets estimated from placement; on their routed wires the same paths
lose about 130 ps more. Replacing ``hold13356`` by a BUFx4 of the same width,
timed in the same way, brings shift setup to -14.2 ps and func (flow's view)
to +3.8 ps, and the hold through it stays met (+13.0 ps at FF in shift).
It is not made: the BUFx4's output pin ends 3 nm short of the via that the
route put on the HB4xp67's output, so the swap needs a local reroute, which
in this flow is a full pass of the detailed router (about 35 minutes).

The 16 slew pins stay, and each sits on a long routed net with one sink:

* ``u_adapt/votes_captured[62]``, ``[64]`` and ``[67]``, registers in tile 1's
  west notch at x = 207.2 um, are fed by BUFx12 repeaters in the row channel
  at about (276, 98) um, 119 um away by Manhattan distance, over routed nets
  of 261 to 272 um;
* the inputs of six repeaters (``wire2198/A`` at 520 ps and others) on
  ``u_tile1/scan_out[3]``, ``[11]`` and ``[14]``: the tile's pin is at
  x = 209.35 um, the repeaters at about (225 to 235, 97) um, and the routed
  nets are 203 to 260 um long, driven from inside the tile;
* ``u_top_clock_gate/u_icg/SE``, on a net of 256 um with one sink.

The routes run two to three times their Manhattan length, because no
horizontal layer crosses a tile (review row C1). ``repair_design`` in the
rounds sees these nets on pin loads alone (EST-0027), so it does not split
them.

Final database without the shift round
--------------------------------------

So that sign-off could run in this session, the functional round's database
went through the skew stage, fill and extraction, and the stream to GDS by
hand (the same scripts as the make stages, into ``build/eec_top12n``), without
the shift round. Its hold misses in shift are therefore not repaired.

::

   finish: 28103 cells, 3615.3 um2, LVT 27834, RVT 3, SLVT 266 (0.9%)
   finish: slow setup WNS 7.7 ps, TNS 0.0 ps, hold WNS 16.3 ps, TNS 0.0 ps
   finish: fast setup WNS 163.8 ps, TNS 0.0 ps, hold WNS 0.1 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - figure (func, own flow)
     - extracted, before the rounds
     - final, without the shift round
   * - setup at SS
     - -54.2 ps
     - +7.7 ps
   * - hold at SS
     - +2.4 ps
     - +16.3 ps
   * - hold at FF
     - -7.5 ps
     - +0.1 ps
   * - router markers
     - 180
     - 170
   * - top's own cells
     - 27,813
     - 28,103 (0.9% SLVT)

Provenance
----------

The functional round ran with ``hold.tcl`` of commit 1fe2226. The DRT-1231
retry of commit a2774e3 was added after it had finished, and the round's
checksum was carried over by hand so that it was not run again; the retry
path did not run in it. The database without the shift round was built at
commit a2774e3.

Sign-off
--------

``signoff run signoff/eec_top.toml -j 3 --out build/so_top12n`` (signoff 1.6d)
ran on this final database at commit a2774e3, with ``build/eec_top`` pointing
at it, pinned to five cores beside the other runs, in 2 h 48 min (DRC alone
2 h 47 min over 265 windows)::

   SIGNOFF FAIL eec_top-func (not signed off): 17 passed; failed: rtl, crossings, exceptions, levels, record;
   open: placement, macros, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

A shift variant run beside it was stopped for memory and replaced by
``--only power,ir,levels``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, equiv, grid, power, coverage, bench,
       ir, gatesim, parasitics, corners, constrained, sdc
     - pass
   * - crossings, exceptions
     - every item passes; each failed only on its stale pending row, now
       removed
   * - slack
     - 40 of 45: setup met everywhere, hold met in func; hold -26.2, -25.4
       and -28.9 ps in shift at SS, TT and FF (``scan_in`` into the tiles'
       chain heads) and -9.4 and -20.8 ps in capture at TT and FF
   * - clocks
     - 15 of 21: port-register skew 48.3, 47.4 and 45.6 ps at SS, TT and FF
       against 44.4 ps (32, 31 and 47 of 1,252)
   * - electrical
     - 10 of 19: 16 slew pins at SS, worst 0.541 ns on
       ``u_adapt/votes_captured``
   * - routing
     - 4 of 25 rule items pass
   * - lvs
     - 6 of 7: 5 shorts
   * - rtl
     - 6 of 7: the merged sign copies of the second coefficient bank differ
       in cycle 0
   * - drc
     - 3 of 8: 30 markers in 5 rules beyond a stock block's (16 M6 bends at
       a tile's wall near x = 413.35 um, 10 M7 spacings, 2 M5 spacings, 1 M7
       bend, 1 V6 spacing), against 75,383 on run ``top-route-5``
   * - placement, macros
     - the tool rows (each tile judged by its bounding box)
   * - mutants, goals
     - pass
   * - record
     - fails: ``runs/signoff.csv`` holds the figures of run ``top-route-5``,
       since this run was not made with ``--record``
   * - levels (shift variant)
     - fails: the tile's sign-off report predates the RTL changes of
       ``eec_distribute``, ``eec_adapt`` and ``eec_top`` (the same in the
       workload variant). The tile's own sign-off then ran again on the
       current RTL at commit 18830e8 and gave ``SIGNOFF PASS`` in both
       variants (28 checks passed each)

Static IR on the one grid, at the workload's and the shift run's power:

.. list-table::
   :header-rows: 1

   * - variant
     - power
     - VDD drop
     - VSS drop
   * - func (highest-noise workload)
     - 202.56 mW, 15.67 mW of it in the top's own cells, each tile at
       23.36 mW from its own run
     - 1.99%
     - 1.02%
   * - shift (random fill)
     - 41.32 mW, 4.34 mW of it in the top's own cells, each tile at
       4.622 mW
     - 0.43%
     - 0.51%

The top's limit is 2.08% a rail and the tile's 0.32%, so the functional
workload sets the worst drop at both levels, and VDD at the top is 0.09
points under its limit. Against run ``top-route-5`` (1.28% and 1.07%) the
VDD drop rose. Its worst point is at (415.2, 105.6) um, in the row channel
just east of the south-east pocket's wall (cells of ``u_dist45``); the cause
was not traced further.

Sign-off of the made database
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
ea265b3 with ``build/`` linked to the machine's build folder (signoff 1.6d,
pinned to twelve cores; top variants on six each). It found every stage
current. The workload variant of the top::

   SIGNOFF OPEN eec_top-func (not signed off): 19 passed; open: rtl, placement, macros, routing, drc, lvs, slack, clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - with the shift round (this run)
     - without it (commit a2774e3)
   * - slack
     - 40 of 45: setup -83.2 ps at SS in func, shift and capture (38
       endpoints, ``reset_first_n`` into ``u_perf/snapshot``); hold -0.9 ps
       in func and -1.1 ps in capture at FF (``eq_data[760]`` into
       ``u_dist67/blk_data[284]``); hold in shift met
     - setup met; hold -28.9 ps in shift and -20.8 ps in capture at FF
   * - clocks
     - 15 of 21: port-register skew 47.7, 47.9 and 47.8 ps at SS, TT and FF
       against 44.4 ps
     - 48.3, 47.4 and 45.6 ps
   * - electrical
     - 10 of 19: 38 slew pins at SS, 11 at TT, 7 at FF, worst 0.541 ns
     - 16, 11 and 8
   * - routing
     - 4 of 20 rule items pass; 116 markers, 74 of them M6 shorts
     - 4 of 25; 193 markers, 65 M6 shorts
   * - drc
     - 3 of 6: 19 markers in 3 rules beyond a stock block's (14 M6 bends
       near x = 413.35 um, 1 M7 bend, 4 M7 spacings)
     - 30 in 5 rules
   * - lvs
     - 6 of 7: 1 short (VDD, VSS, ``dec_valid[5]``, ``dec_valid[6]``)
     - 5 shorts
   * - rtl
     - 6 of 7: the merged sign copies of the coefficient levels
     - the same
   * - crossings, exceptions, levels
     - pass
     - failed (rows left that matched nothing, and a tile report older than
       the RTL)
   * - ir
     - VDD 1.98%, VSS 1.03% at 202.56 mW (limit 2.08%)
     - 1.99% and 1.02%
   * - placement, macros
     - the tool rows (each tile judged by its bounding box)
     - the same

The shift variant ran beside it and was killed by the kernel when memory
ran out (a 10.3 GB process, with the workload variant and a tile
``--release`` run on the machine's 47 GB), after its first five checks; its
power, IR and levels checks then ran alone
(``--only power,ir,levels --out build/so_top_full_shift_ir``):
power 41.32 mW (each tile at 4.622 mW from its own shift run), static IR
VDD 0.43% and VSS 0.51% against 2.08%, and the levels check, all passed
(``SIGNOFF PARTIAL``). The functional workload sets the worst drop at both
levels.
