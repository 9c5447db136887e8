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

Rebuilt to the end
------------------

The build folder was gone after the functional round, so make built both
levels again from synthesis with the same commits (the tile's flow of
c49aa77, the top's of 227f5fb). Every figure above, from the tile's cell
count to the functional round's extraction, came out the same to the last
digit, as runs at a fixed thread count do. The functional round's access
file was written with ``net2304`` before the round, which is what its
second try had read, so the round ran once.

The shift round
---------------

::

   hold: extracted slow setup WNS 34.8 ps, TNS 0.0 ps, hold WNS -33.2 ps, TNS -142.9 ps
   hold: extracted fast setup WNS 204.9 ps, TNS 0.0 ps, hold WNS -40.0 ps, TNS -1135.0 ps
   hold: 1 drivers of nets over the slew limit on the extraction, 0 sized up
   hold: shift round fast setup WNS 204.9 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps
   hold: 69 new cells, 0 resized or moved, 73 nets unrouted
   hold: 7 DRC markers after the last iteration

Its route took 43 minutes on twelve threads (30.8 GB peak) over twenty
passes: 806, 199, 167, 33, 40, 26, then 7 in most of the rest. Of the 7
markers, 6 are M6 shorts of two nets (``net1914`` to VSS, ``net1421`` to
VDD) at x = 208.4 to 209.3 um, y = 56.9 to 57.4 um, where tile 1's wall
meets its notch's ceiling, and one is an M3 spacing to VSS at
(157.6, 112.9) um. The extraction after it, in the flow's view of func::

   finish: 27468 cells, 3553.0 um2, LVT 27262, RVT 0, SLVT 206 (0.7%)
   finish: slow setup WNS -13.3 ps, TNS -16.8 ps, hold WNS 0.4 ps, TNS 0.0 ps
   finish: fast setup WNS 187.8 ps, TNS 0.0 ps, hold WNS -9.2 ps, TNS -99.7 ps

The round laid functional nets again, and setup at SS now missed by
13.3 ps into ``u_adapt/live_t[5]``, through ``u_regs/_0780_``, an INVx1
that drives 18.4 fF at a slew of 234 ps. The FF hold miss was that of the
functional round, on ``eq_data[185]`` into ``u_dist01/blk_data[297]``,
whose clock arrives 99 ps after the mean of the port registers' leaves.
Read with the sign-off mode's own constraints at one corner (test pins held,
no margin at the tiles' pins), the same extraction of the functional round
gave hold +15.3 ps at FF, but OpenSTA leaves the registers behind the
stagger gates untimed there (their enables are held at 1), so that reading
misses this path.

The skew stage, with Vt swaps for setup and hold
------------------------------------------------

The skew stage already swaps the Vt of clock buffers, which needs no new
routing. Commits 0e6f993 and 7f0da64 give it two more steps of the same
kind, after the clock swaps: on each path under 2 ps of setup at SS, LVT
cells go to SLVT, slowest stage first; then on each path under 2 ps of hold
at FF, LVT buffers go to RVT, from the endpoint back. A swap is kept where
its endpoint gains and no worst slack (setup at SS, hold at SS and FF)
falls below zero or below its value before. Flops stay LVT.

The first make of the final stages ran with the hold step alone::

   skew: 11 buffers swapped in 178 trials, 69 port registers more than 40 ps from the mean at SS or FF, the worst 56.0 ps
   skew: slow setup WNS -13.0 ps, hold WNS 9.2 ps, after the swaps
   skew: fast setup WNS 185.3 ps, hold WNS 2.2 ps, after the swaps

With the setup step as well (commit 7f0da64), make ran the skew stage, fill,
extraction and GDS again::

   skew: 11 buffers swapped in 178 trials, 69 port registers more than 40 ps from the mean at SS or FF, the worst 56.0 ps
   skew: 4 endpoints under 2.0 ps of setup at SS, the worst -13.0 ps
   skew: 3 cells to SLVT, 0 endpoints under 2.0 ps of setup left
   skew: 7 endpoints under 2.0 ps of hold at FF, the worst -1.1 ps
   skew: 8 buffers to RVT, 0 endpoints under 2.0 ps of hold left
   finish: 27468 cells, 3553.0 um2, LVT 27240, RVT 8, SLVT 220 (0.8%)
   finish: slow setup WNS 3.6 ps, TNS 0.0 ps, hold WNS 9.2 ps, TNS 0.0 ps
   finish: fast setup WNS 185.3 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps

The clock swaps leave 32 port registers over the limit of 44.4 ps from the
mean at SS and at FF, all 16 on each of ``clknet_leaf_103_clk_top_regs``
(up to +51.6 ps at SS, +56.0 ps at FF) and ``clknet_leaf_0_clk_top_regs``
(+48.5 and +51.9 ps); on ``top-route-13`` none was over after this stage.
The driver of ``leaf_103`` and the five levels above it are already SLVT. A
stage that only swaps Vt cannot take them closer; that needs a change to the
tree or its route.


Sign-off
--------

``signoff run signoff/eec_top.toml -j 9 --record --out build/so_top_full``
(signoff 1.6d) ran on the final database at commit 7f0da64, on the tile of
``make signoff-tile SIGNOFF_FLAGS=--record`` (``SIGNOFF PASS`` in both
variants again, with the figures of ``runs/signoff.csv`` unchanged). The
shift variant ran beside it for the checks that its workload changes
alone, ``--only power,ir,levels``. The workload variant took about 33
minutes on nine cores (DRC over 265 windows ended last, at 1,976 s)::

   SIGNOFF FAIL eec_top-func (not signed off): 21 passed; failed: drc, clocks; open: placement, macros,
     routing, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PARTIAL eec_top-shift (not signed off): 3 passed

.. list-table::
   :header-rows: 1

   * - check
     - top-route-13
     - top-route-14
   * - slack
     - setup met; hold -0.3 ps (SS, func) and -0.5 ps (capture) on
       ``eq_data[696]``
     - setup met (+3.6 ps at SS); hold -0.8 ps (SS, func) and -1.2 ps
       (capture) on ``eq_data[699]`` into ``u_dist67/blk_data[223]``; shift met
   * - clocks
     - pass
     - fail: 32 of 1,252 port registers over 44.4 ps, up to 51.6 ps at SS
       and 56.0 ps at FF
   * - electrical
     - 6 slew pins at SS
     - 1 pin in every mode and corner, ``u_top_clock_gate/u_icg/SE`` at
       0.41 ns
   * - routing
     - 18 markers, 4 of 9 items pass
     - 7 markers (6 M6 shorts at tile 1's wall, 1 M3 spacing), 4 of 7
       items pass
   * - drc
     - 2 markers in one rule beyond a stock block's
     - none beyond a stock block's (fails only on its stale pending row,
       now removed)
   * - lvs
     - 2 shorts
     - 2 shorts, VDD to ``net1421`` and VSS to ``net1914``
   * - power and IR, workload
     - 202.41 mW, VDD 1.32%, VSS 1.02%
     - 205.06 mW, VDD 1.34%, VSS 1.04%
   * - power and IR, shift run
     - 41.30 mW, VDD 0.39%, VSS 0.55%
     - 42.12 mW, VDD 0.37%, VSS 0.55%

``levels``, ``goals``, ``crossings``, ``exceptions``, ``sdc``,
``constrained``, ``corners``, ``parasitics``, ``grid``, ``rtl``, ``equiv``,
``structure``, ``gatesim``, ``bench``, ``coverage``, ``mutants``, ``design``,
``size`` and ``lock`` pass. ``placement`` and ``macros`` read the tiles'
notches as before (479,672 overlaps). ``--record`` rewrote the top's
workload rows of ``runs/signoff.csv``; its shift rows are still those of
``top-route-13``, since the shift variant ran with ``--only``.

The hold miss is a port path again. The flow read it at +9.2 ps: its input
delay counts from a reference pin whose clock arrives at 492.7 ps at SS
(early derate), and sign-off's at 482.8 ps. ``at_mean_arrival`` chooses the
reference when the SDC is read, and the flow reads it with the test pins
held, so that OpenSTA times no register behind a stagger gate at that
moment: the mean is 526.6 ps then and 522.1 ps with the pins free, as the
flow's view has them afterwards. Chosen again after the pins are freed,
the reference arrives at 482.8 ps and the flow reads the path at -0.77 ps,
as sign-off does. The flow's repairs therefore see the port paths' hold
about 10 ps kinder than sign-off. The flow does not choose the reference
again yet.

The project's own checks on the final netlists at commit 7f0da64:
``scan-sim`` PASS on every start (141 chains, 291 clock probes, 396 s),
``reset-sim`` PASS, ``check-targets`` PASS (top chains of 251 to 252 flops,
SLVT 0.8%, channels 9.72 to 10.00 um; tile 58.9% of the L), ``capture-enable``
PASS (3,266 scan flops), and ``flat-sta`` FAIL::

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  hold top>tile  tile>top  tile>tile  in tile  in top
   func     SS           -1.9       -1.9       9.7       0.0           19.0      43.3       none     20.0     9.7
   func     FF          181.1        0.0      -1.8      -9.7           -1.6      -0.1       none      5.5    -1.8
   shift    SS           52.0        0.0      17.2       0.0           46.9      72.8       none     20.0    17.2
   shift    FF          204.9        0.0       2.6       0.0           14.9      28.7       none      5.5     2.6
   capture  SS           -0.7       -0.7      10.7       0.0           19.0      43.3       none     20.0    10.7
   capture  FF          182.0        0.0      -1.6      -3.9           -1.6      -0.1       none      5.5    -0.9

The slew pin is the top clock gate's ``SE``, tied low by a TIELOx1
(``u_top_clock_gate/u_icg_13``) that has no larger drive, so the rounds'
sizing step listed it and could not size it.

Flat timing's setup miss runs from ``eq_valid`` into
``u_adapt/next_epoch_odd``; its hold misses from ``eq_data[182]`` into
``u_dist01/blk_data[294]``, from ``u_dist45/coef_energy[37]`` into tile 4,
and from tile 1 into ``u_dist01/vote_sum[15]``. Sign-off, which times the
tiles by their views, reads setup met on these paths.

.. image:: img/top_route14_final.png
   :width: 600
   :alt: final top, cells coloured by unit, tiles drawn as their L outlines

The final database (``6_final.odb``), drawn by ``flow/report/dump_boxes.py``
and ``flow/report/layout_image.py``. That after the functional round is
``img/top_route14_func.png``.
