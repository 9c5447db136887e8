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
