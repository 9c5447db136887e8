Runs
====

One row for each run that decided something. The pictures in img/ are drawn
by flow/report/dump_boxes.py and layout_image.py (``make images``) from each
run's database. Timing is at SS 0.63 V 100 C
with 5% OCV and 27 ps of setup uncertainty unless a row says otherwise, and
hold is the worse of SS and FF. Figures before the clock tree use ideal
clocks.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-np6
     - tile
     - 767384f
     - synthesis, 6 patterns
     -
     -
     -
     -
     -
     - 6,287.1
     - synth-num-patterns.rst
   * - synth-np4
     - tile
     - 767384f
     - synthesis, 4 patterns
     -
     -
     -
     -
     -
     - 5,510.2
     - synth-num-patterns.rst
   * - tile-place-1
     - tile
     - 0dd1bf3
     - placement
     - +28.8
     - 0
     - +14.8
     -
     -
     - 5,793
     - tile-place-1.rst
   * - top-place-1
     - top
     - 4bf2c47
     - placement, tiles as placed views
     - +31.1
     - 0
     - +8.1
     -
     -
     - 1,897 (own cells)
     - top-place-1.rst
   * - bench-1
     - both
     - cbbabc5
     - bench, mutants, coverage
     -
     -
     -
     -
     -
     -
     - bench-1.rst
   * - top-ir-2
     - top
     - 7bb721f
     - placement on the 5.4 um grid
     - +28.5
     - 0
     - +8.1
     -
     -
     - 1,897 (own cells)
     - top-ir-2.rst
   * - tile-route-1
     - tile
     - 7bb721f
     - routed, GDS, full sign-off
     - -41.5
     - -215.7
     - +2.5
     - 0
     - 0
     - 6,030.4
     - tile-route-1.rst
   * - tile-route-2
     - tile
     - 2039f51
     - detailed route with 2 markers; hold ECO
     - +8.9
     - 0
     - -0.2
     - 0
     - 2
     - 6,023
     - tile-route-2.rst
   * - top-route-1
     - top
     - 2039f51
     - global route, repair stopped
     - -1,094.2
     - -179,980
     - -147.9
     - 0
     -
     - 2,736.6 (own cells, placed)
     - top-route-1.rst
   * - make ci
     - both
     - aa9a1ca
     - bench, coverage and mutants at both levels; both flows through placement
     -
     -
     -
     -
     -
     -
     - README, Using it
   * - tile-route-2, hold rounds
     - tile
     - 3abf04f
     - routed, two hold rounds, finished, views, sign-off
     - +9.5
     - 0
     - +5.5
     - 0
     - 0
     - 6,021.4
     - tile-route-2.rst
   * - top-route-2
     - top
     - f9d63f7
     - global route and repair; detailed route stopped in its first pass
     - -462.5
     - -14,041.5
     - -38.1
     - 0
     -
     -
     - top-route-2.rst
   * - top-route-3
     - top
     - 11d017b
     - global route and repair, on the routed tile's views; detailed route
       stopped in its second pass, 20,250 markers after the first
     - -119.1
     - -1,020.8
     - -6.3
     - 0
     -
     -
     - top-route-3.rst
   * - make ci
     - both
     - 11d017b
     - bench, coverage and mutants at both levels; both flows through placement
     -
     -
     -
     -
     -
     -
     - README, Using it
   * - top-route-4
     - top
     - cbb6efb to 55801e0
     - detailed route of two passes, finished and streamed; not signed off
     - -53.4 (after global route)
     - -231.6
     - -36.3
     - 0
     - 2,166
     - 3,276.5 (top's own cells)
     - top-route-4.rst
   * - top-route-4 sign-off
     - top
     - b08cdbb
     - full sign-off in both power variants: fails
     - -196.9
     - -4,709
     - -171.9 (shift, SS)
     -
     - 1,914 router markers, 49 shorts
     - 3,276.5 (top's own cells)
     - top-route-4.rst, Sign-off
   * - tile-route-2 sign-off again
     - tile
     - 419cb90 (func), f1891f5 (shift)
     - full sign-off on the top's later RTL: passes in both variants
     - +9.5
     - 0
     - +5.5
     -
     - 0
     - 6,021.4
     - tile-route-2.rst
   * - top-route-5
     - top
     - 3d7cde5 (RTL), 8950b48 (route)
     - detailed route of six passes and extraction; the functional repair
       round stopped in its incremental global route
     - -34.5 (extracted)
     - -157.1
     - -49.1
     - 0
     - 298
     - 3,233.0 (top's own cells)
     - top-route-5.rst
   * - top-route-5 sign-off
     - top
     - aa897eb
     - full sign-off, workload variant, of the route before repair: fails
     - -34.5 (shift)
     -
     - -171.9 (shift, SS)
     -
     - 319 router markers, 75,383 DRC, 4 shorts
     - 3,233.0 (top's own cells)
     - top-route-5.rst, Sign-off
   * - top-route-6
     - top
     - 2fbf80c
     - clock tree with repair; stopped in its global route with the session
     - +18.1 (after the tree)
     - 0
     - +1.2
     -
     -
     -
     - top-route-6.rst
   * - make ci
     - both
     - f1891f5
     - bench, coverage and mutants at both levels; both flows through placement
     -
     -
     -
     -
     -
     -
     - README, Using it
   * - make ci
     - both
     - 55801e0
     - bench, coverage and mutants at both levels; both flows through placement
     -
     -
     -
     -
     -
     -
     - README, Using it
   * - top-route-7
     - top
     - d13b85f
     - clock tree and shift repair; stopped in its global route's overflow
       repair with the session, not read
     - +4.9 (after the shift repair)
     - 0
     - +26.9
     - not read
     -
     - 104,339 (all cells, placed)
     - top-route-7.rst
   * - tile-route-3
     - tile
     - 0f50945
     - rebuilt from synthesis, route on twelve threads, two hold rounds,
       finished, views
     - +9.6
     - 0
     - +5.6
     - 0
     - 0
     - 6,021.2
     - tile-route-3.rst
   * - tile-route-3 sign-off
     - tile
     - aeeec0f
     - full sign-off in both variants: passes
     - +9.6
     - 0
     - +5.6
     -
     - 0
     - 6,021.2
     - tile-route-3.rst
   * - make ci
     - both
     - 184bdb4
     - bench, coverage and mutants at both levels; both flows through placement
     -
     -
     -
     -
     -
     -
     - README, Using it
   * - make ci
     - both
     - aeeec0f
     - bench with the limits run, coverage and mutants at both levels; both
       flows through placement
     -
     -
     -
     -
     -
     -
     - README, Using it
   * - top-route-8
     - top
     - aeeec0f
     - shift repair; global route stopped after 50 overflow iterations; a
       short global route read 32,839 of overflow after two
     - +5.0 (after the shift repair)
     - 0
     - +23.8
     - 32,839 (two iterations)
     -
     -
     - top-route-8.rst
   * - top-route-9
     - top
     - 863c2db
     - shift repair with the central channels' repeaters moved; the full
       global route left overflow after 50 extra iterations (3 h 15 min) and
       was stopped (top-route-11.rst)
     - +6.8 (after the shift repair)
     - 0
     - +15.6
     - 5,591 (two iterations)
     -
     -
     - top-route-8.rst
   * - make ci
     - both
     - 863c2db
     - bench, coverage and mutants at both levels; both flows through
       placement, the top's with the central channels' repeaters moved (155)
     -
     -
     -
     -
     -
     -
     - README, Using it
   * - top-route-10
     - top
     - 74446c6 and a placement change that was not kept
     - threshold and C repeaters moved to the channel between the rows;
       rejected at a two-iteration global route
     -
     -
     -
     - 8,532 (two iterations)
     -
     -
     - top-route-11.rst
   * - top-route-11
     - top
     - 47e827f
     - C, T and C * C offered; tree stage at hold margins of 30 and 15 ps
       (10,214 and 5,462 hold buffers); shift repair
     - -6.8 (shift, 15 ps margin)
     - -50.7
     - -14.5
     - 1,614 (two iterations); 1,791 on the placed database against 6,200
       for top-route-9
     -
     -
     - top-route-11.rst
   * - top-route-12
     - top
     - 1db9b6e
     - second bank in the pockets, central channels cleared after every
       repair; global route with no overflow and its repair; detailed route
       in six passes (78 min) and extraction; the functional repair round
       was stopped in its leaf step after 30 minutes
     - -54.2 (extracted, func)
     - -694.4
     - -7.5 (FF, extracted)
     - 0
     - 180 router markers
     - 3,586.6 (top's own cells)
     - top-route-11.rst
   * - top-route-12 rounds
     - top
     - 1fe2226, a2774e3
     - functional repair round with the new leaf step and its route (170
       markers); skew stage; the shift round stopped twice (DRT-1231, then
       out of memory); final database, GDS and sign-off without the shift
       round
     - +7.7 (final, func)
     - 0.0
     - +0.1 (FF, final)
     - 0
     - 170 router markers; sign-off not passed
     - 3,615.3 (top's own cells)
     - top-route-12.rst
   * - top-route-12 shift round, made
     - top
     - 705553d
     - each round's input filled and extracted; slew repair in both rounds;
       the shift round stopped on DRT-1231 again and its in-session retry
       routed to 1,799 markers; skew stage and final database made from it,
       not used
     - -93.6 (final, func)
     - -2,085.8
     - -0.6 (FF, final)
     - 0
     - 1,799 router markers
     - 3,620.3 (top's own cells)
     - top-route-12.rst
   * - top-route-12 shift round, from its input
     - top
     - b53cb41
     - the shift round run again from its input with the net of the
       DRT-1231 pin unrouted from the start: routed to the last pass, which
       stopped on DRT-1231 at another SE pin; the next try, with both nets,
       was stopped by the end of the session
     -
     -
     -
     -
     - 111 router markers in the twentieth pass
     -
     - top-route-12.rst
   * - top-route-12 shift round, routed
     - top
     - b53cb41 (main at ea265b3)
     - the shift round's fifth try, from its input with both nets listed:
       twenty passes to 100 markers, no DRT-1231; extraction, skew stage,
       fill, extraction and GDS by make; the top of record
     - -83.2 (sign-off, SS, every mode)
     - -1,697
     - -1.1 (sign-off, FF, capture)
     - 0
     - 100 router markers; sign-off's DRC 19 markers beyond a stock block's
     - 3,620.3 (top's own cells)
     - top-route-12.rst
   * - make signoff
     - both
     - ea265b3
     - from a clean checkout with ``build/`` linked: tile ``SIGNOFF PASS``
       in both variants, top ``SIGNOFF OPEN`` in the workload variant, its
       shift variant stopped by the kernel's out-of-memory killer; own
       checks (see the README, Release 1.0)
     - -83.2 (top)
     - -1,697
     - -1.1 (top, FF)
     -
     - 116 routing markers, 19 DRC markers (top)
     -
     - top-route-12.rst
   * - eec_tile --release
     - tile
     - ea265b3
     - ``signoff run --release`` on the tile of record: ``SIGNOFF PASS``
       (27 checks passed)
     - +9.6
     - 0
     - +5.6
     -
     - none
     - 6,021.2
     - tile-route-3.rst
   * - make ci
     - both
     - b53cb41
     - on a clean clone on three cores beside the top's route, 40 minutes
     -
     -
     -
     -
     -
     -
     - README, Using it
   * - make ci
     - both
     - 705553d
     - the flow changes of the shift round; on a clean clone on three cores
       beside the top's route, 49 minutes
     -
     -
     -
     -
     -
     -
     - README, Using it
   * - make ci
     - both
     - 5513357
     - bench, coverage and mutants at both levels; both flows through
       placement, 21 minutes on a clean clone on ten cores beside the
       top's sign-off
     -
     -
     -
     -
     -
     -
     - README, Using it
   * - make ci
     - both
     - 2e524fc
     - bench, coverage and mutants at both levels on the narrowed offer; both
       flows through placement, 29 minutes on a clean clone
     -
     -
     -
     -
     -
     -
     - README, Using it
   * - make ci
     - both
     - 870b354
     - bench, coverage and mutants at both levels; both flows through
       placement, 34 minutes on a clean clone on three cores beside the
       tile's route
     -
     -
     -
     -
     -
     -
     - README, Using it
   * - tile-route-3 rebuilt
     - tile
     - 6fe5c17
     - synthesis to views and GDS by make, the views without the data
       ports' driving cell; the same figures as tile-route-3
     - +9.6
     - 0
     - +5.6
     - 0
     - 2 router markers before the ECO, none after the hold round
     - 6,021.2
     - top-route-13.rst
   * - make signoff-tile, eec_tile --release
     - tile
     - c47c836
     - ``SIGNOFF PASS`` in both variants (27 checks each) on the rebuilt
       tile, and with ``--release`` (28 checks)
     - +9.6
     - 0
     - +5.6
     -
     - none
     - 6,021.2
     - top-route-13.rst
   * - top-route-13 tree stage
     - top
     - 3e84550, a7470cb
     - clock tree from the same placement at unbalance ratios 0.6 (stock),
       0.8 and 0.95; 0.8 taken
     - -15.8 (0.8)
     - -71.6
     - +12.2 (0.8, FF)
     -
     -
     -
     - top-route-13.rst
   * - top-route-13 global route
     - top
     - a7470cb
     - global route with repair on the tree of ratio 0.8
     - +14.3
     - 0
     - +14.5 (FF)
     - 0
     -
     - 27,642 cells (top's own)
     - top-route-13.rst
   * - make ci
     - both
     - a7470cb
     - bench, coverage and mutants at both levels; both flows through
       placement, 28 minutes on a clean clone on three cores beside the
       top's tree stage and the tile's sign-off
     -
     -
     -
     -
     -
     -
     - README, Using it
   * - top-route-13 route and extraction
     - top
     - a7470cb
     - detailed route, six passes in 54 minutes; fill and extraction; flat
       timing of the extraction with the rebuilt tile (flow's view of func
       below, flat in the record)
     - -51.8
     - -551.2
     - -10.3 (FF, 19 ps of it the flow's margin at the tiles)
     - 0
     - 189 router markers, 55 of them M6 shorts at the notch walls
     - 3,546.7 (top's own cells)
     - top-route-13.rst
   * - top-route-13 V6 trial
     - top
     - a7470cb
     - detailed route of the same global route with V6 blocked over the
       tiles' L; rejected
     -
     -
     -
     -
     - 243 router markers (44 V6 cut shorts)
     -
     - top-route-13.rst
   * - top-route-13 rounds and final top
     - top
     - 6186624
     - functional and shift repair rounds on the extracted wires, each
       routed; skew stage; fill, extraction and GDS (flow's view of func)
     - +10.2
     - 0
     - +6.9 (FF)
     - 0
     - 33 router markers after the functional round, 18 after the shift
       round; 6 slew pins at SS
     - 3,572.4 (top's own cells, 27,893)
     - top-route-13.rst
   * - top-route-13 M7 strip trial
     - top
     - 6186624
     - global route of the same shift-stage database with M7 blocked from
       1.2 um inside each open edge of the tiles' L to the track beside it;
       its detailed route was stopped in its second pass (three threads)
     - +13.7
     - 0
     - +14.4 (FF)
     - 0
     - not routed to the end
     -
     - top-route-13.rst
   * - make signoff-top on top-route-13
     - top
     - 6186624
     - ``SIGNOFF FAIL`` in both variants (20 passed each), failing only on
       the stale pending rows of rtl and clocks, which pass; open: slack,
       electrical, routing, drc, lvs, placement, macros; own checks: flat-sta
       fails, the rest pass
     - +7.7
     - 0
     - -0.5 (SS, capture)
     - 0
     - 18 router markers, 2 DRC markers beyond a stock block's, 2 LVS shorts
     - 3,572.4
     - top-route-13.rst
   * - signoff --release on top-route-13
     - top
     - 83fa69d
     - ``SIGNOFF FAIL``: 23 passed (rtl, clocks and record among them);
       failed: the seven open items (placement, macros, routing, drc, lvs,
       slack, electrical)
     - +7.7
     - 0
     - -0.5 (SS, capture)
     - 0
     - 18 router markers, 2 DRC markers beyond a stock block's, 2 LVS shorts
     - 3,572.4
     - top-route-13.rst
   * - tile-route-4
     - tile
     - 8980a1b to c49aa77
     - views, from synthesis on the RTL of the threshold repair; box capped
       at the outline, setup repaired in the hold round
     - +6.8
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 6,143.3
     - tile-route-4.rst
   * - tile-route-4 sign-off
     - tile
     - 227f5fb
     - ``SIGNOFF PASS`` in both variants (27 passed each); IR 0.246% and
       0.247% at 23.73 mW, 0.034% and 0.034% at 4.73 mW
     - +6.8
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 6,143.3
     - tile-route-4.rst
   * - top-route-14
     - top
     - 227f5fb, 7f0da64
     - final database and GDS by make, on tile-route-4, with M7 strips along
       the tiles' edges and Vt swaps for setup and hold in the skew stage
     - +3.6
     - 0
     - +2.2 (FF)
     - 0
     - 74 router markers after the route, 19 after the functional round, 7
       after the shift round
     - 3,553.0
     - top-route-14.rst
   * - top-route-15
     - top
     - 2793306, 469f2be, f5da19b
     - final database and GDS by make, on tile-route-4, with the port budgets
       read with the test pins free, ties beside the clock gates, 32 ps of
       hold margin at the tiles' pins and three tree nets widened (not the
       top of record)
     - -18.0
     - -25.5
     - +1.9 (FF)
     - 0
     - 51 router markers after the route, 117 after the functional round,
       48 after the shift round (39 Rect Only on a widened net)
     - 3,822.6
     - top-route-15.rst
   * - top-route-16
     - top
     - d7f1eee
     - functional round's extraction, on the routed top of top-route-15;
       stopped in the shift round (setup repair removed 93 buffers)
     - -64.1
     - -117.6
     - -5.2 (FF)
     - 0
     -
     - 3,814.1
     - top-route-18.rst
   * - top-route-17
     - top
     - 7d2be89
     - functional round's extraction, on the routed top of top-route-15,
       no buffer removed; stopped in the shift round (the nets of Vt-swapped
       cells laid again)
     - -37.2
     - -283.8
     - -5.2 (FF)
     - 0
     -
     - 3,824.6
     - top-route-18.rst
   * - top-route-18
     - top
     - 710d994
     - final database and GDS by make, on tile-route-4 and the routed top
       of top-route-15, with rounds that remove no buffer and keep the wires
       of Vt-swapped cells
     - -11.7
     - -11.7
     - +2.3 (FF)
     - 0
     - 51 router markers after the route, 21 after the functional round, 4
       after the shift round
     - 3,829.0
     - top-route-18.rst
