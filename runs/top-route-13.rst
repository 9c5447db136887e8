Run top-route-13: the top rebuilt on the RTL of 86aafe2
=======================================================

The build folder of run ``top-route-12`` was not on the machine when this
run began, so both levels were built again from synthesis by make. The top
is built on the RTL of 86aafe2 (each coefficient level in ``eec_distribute``
registered at the width of its range), with three changes to the flow, each
from a cause read on ``top-route-12`` or on this run's own tree stage.

The tile, rebuilt
-----------------

``make views-tile`` ran at commit 6fe5c17 on twelve cores. That commit moves
the data ports' driving cell out of ``eec_tile.ports.sdc`` into
``eec_tile.drive.sdc``, which the three modes and the flow source and the
timing views do not (design review C6): the constraints of the flow and of
sign-off are the same as before, and the views lose the BUFx4's delay that
``write_timing_model`` took out of every hold arc. The tile came out with
the figures of run ``tile-route-3``::

   detail_route: 2 DRC markers after the last iteration
   hold: 0 DRC markers after the last iteration
   finish: 46178 cells, 6021.2 um2, LVT 46103, RVT 0, SLVT 75 (0.2%)
   finish: slow setup WNS 9.6 ps, TNS 0.0 ps, hold WNS 8.6 ps, TNS 0.0 ps
   finish: fast setup WNS 307.5 ps, TNS 0.0 ps, hold WNS 5.6 ps, TNS 0.0 ps

The FF view gives ``coef_thresh[31]`` a hold constraint of 106.1 ps (rise),
against 101.9 ps written with the driving cell, as the review row had
measured by hand. The stages from synthesis to the views took 2 h 40 min,
most of it in the three detailed routes (route, ECO, hold round).

``make signoff-tile SIGNOFF_FLAGS=--record`` then gave::

   SIGNOFF PASS eec_tile-func: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eec_tile-shift: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``goals`` now passes too, with the die at 12,518 um2 against the outline
goal of 12,520 um2. ``signoff run signoff/eec_tile.toml --release`` on the
same database (workload variant, three cores beside the top's runs) gave::

   SIGNOFF PASS eec_tile-func: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults The 18 figures that ``--record`` wrote to
``runs/signoff.csv`` are those of run ``tile-route-3`` to the last digit.

The tree stage: far leaves of the registers' tree
-------------------------------------------------

With the new views and the hold margin at the tiles' clock pins (below), the
tree stage's hold repair stopped with RSZ-0064 at -62.5 ps at SS and
-87.2 ps at FF. The worst paths were the equalizer lanes into ``u_dist01``'s
lane registers, whose clock came 514.0 ps after the edge at FF against a
mean of 401.6 ps. The clock path, read on the tree stage's database::

   clkbuf_3_4_1_clk_top_regs   BUFx12f  at (403.5, 96.9) um   351.5 ps
   wire2700                    BUFx16f  at (414.6, 49.4) um   374.7 ps
   wire2699                    BUFx12f  at (322.2,  8.6) um   426.8 ps
   wire2698                    BUFx16f  at (248.0,  8.6) um   455.2 ps
   clkbuf_leaf_105_clk_top_regs BUFx8   at (106.5,  9.7) um   513.5 ps

The leaf of ``u_dist01``'s lanes, at x = 106 um, hangs from a branch point
of the east half of the die, 300 um away, through three long-wire buffers.
The tree builder splits each region's sinks between its two branches with
each branch taking at most ``-clustering_unbalance_ratio`` of them (0.6 by
default); the top's registers are not spread evenly, so the west branch's
surplus went east. Two trees were built from the same placement with the
ratio raised, and measured with the same script (port registers as the
repair rounds find them, estimated wires):

.. list-table::
   :header-rows: 1

   * - tree stage
     - 0.6 (stock)
     - 0.8
     - 0.95
   * - hold after repair, SS and FF
     - -62.5, -87.2 ps (RSZ-0064)
     - +15.0, +12.2 ps
     - +15.0, +11.8 ps
   * - port registers over 44.4 ps from the mean, SS and FF
     - 134 and 57
     - 0 and 0
     - 15 and 0
   * - worst port register, SS
     - +100.6 ps (``u_dist01``)
     - -42.6 ps (``u_dist45``)
     - -45.1 ps (``u_collect``)
   * - hold cells
     - 6,814 (repair unfinished)
     - 8,584
     - 8,742
   * - setup at SS after repair
     - -11.2 ps
     - -15.8 ps
     - -15.6 ps

The flow now builds the tree at 0.8 (commit a7470cb).

The other changes to the flow
-----------------------------

* **Hold margin at the tiles' clock pins** (commit c47c836). Flat timing of
  ``top-route-12`` read hold from the top into tile 5 23.1 ps worse than the
  top's flow through the tile's view. 4.2 ps came from the views' driving
  cell (above); the rest, 13.0 ps from the driver into the view's lumped pin
  capacitance and 5.9 ps from the view's single hold constraint, is given to
  the flow as 19 ps more hold uncertainty on every tile clock pin in
  ``flow/top/flow_modes.tcl`` (27 ps in all). OpenSTA replaces a clock's
  uncertainty by a pin's, and reads an unset side as zero (seen on a
  two-register example: setup slack rose by the 27 ps that the pin had lost),
  so the setup uncertainty is set on those pins again. Sign-off's
  constraints are unchanged.
* **Parasitics source in the repair rounds** (commit 3e84550). The rounds
  read the extraction and never set a parasitics source, so the resizer
  warned EST-0027 and timed every net that it made or changed on its pins
  alone. That is why the shift round of ``top-route-12`` read setup met
  after putting an HB4xp67 on 22 loads of ``reset_first_n`` that sign-off
  read at -83.2 ps, and why ``repair_design`` could not see the long
  single-sink nets. A probe on the rebuilt tile's extraction, with the slew
  limit lowered to 60 ps to give it work: after ``est::set_parasitics_src
  placement`` the slack read the same as before (+9.9 ps setup, -6.7 ps
  hold), and ``repair_design`` ran without EST-0027, taking the pins over
  the limit from 52,074 to 70. The source ``detailed_routing`` stopped
  ``repair_design`` with RSZ-0074 (no global route for the routed nets),
  with and without a global route in the session, and is not used.

Global route, detailed route and extraction
-------------------------------------------

Make ran the tree stage, the shift stage and the global route at commit
a7470cb, on six cores (the tree stage as in the study above, to the same
figures)::

   global_route: no overflow
   global_route: routed slow setup WNS -107.7 ps, TNS -1675.3 ps, hold WNS -6.9 ps, TNS -38.1 ps
   global_route: 26 slew and capacitance misses after the repaired route
   global_route: repaired slow setup WNS 14.3 ps, TNS 0.0 ps, hold WNS 23.3 ps, TNS 0.0 ps
   global_route: repaired fast setup WNS 125.1 ps, TNS 0.0 ps, hold WNS 14.5 ps, TNS 0.0 ps

Top-route-12 read +0.3 ps, +30.2 ps and +15.0 ps at the same point. The 26
slew and capacitance misses, left to the rounds as before, include seven
HB4xp67 hold cells of the shift stage that drive ``scan_in`` pins of tiles 4
and 6 from about 50 um away (``hold12162`` at (207.7, 48.9) um into
``u_tile6/scan_in[0]``: 543.6 ps of slew and 28.3 fF against 23.0 fF), and
the long nets into ``reset_first_n``'s D pin (683.8 ps) and the top clock
gate's SE pin (550.2 ps).

The detailed route (six passes, twelve threads, 54 minutes) went::

   11515 2589 2360 328 202 189

against 180 after six passes in 78 minutes on ``top-route-12``. Fill and
extraction then gave, in the flow's view of func (test pins free, 27 ps of
hold uncertainty at the tiles' clock pins)::

   finish: 27642 cells, 3546.7 um2, LVT 27383, RVT 0, SLVT 259 (0.9%)
   finish: slow setup WNS -51.8 ps, TNS -551.2 ps, hold WNS 11.6 ps, TNS 0.0 ps
   finish: fast setup WNS 134.9 ps, TNS 0.0 ps, hold WNS -10.3 ps, TNS -892.1 ps

The worst hold paths at FF run from ``u_dist45``'s coefficient registers into
tiles 4 and 5, within the 19 ps that the flow adds at the tiles' pins: the
tiles' views read them at about +8.7 ps. The repair rounds follow below
(*The repair rounds and the final top*).

.. image:: img/top_route13_route.png
   :width: 600
   :alt: detailed route of run top-route-13, cells coloured by unit

The router's markers at the tiles' walls
----------------------------------------

The route's marker report, by type and layer (``reports/route_drc.rpt``)::

   67 Short on M6         18 Metal Spacing on M3   15 EolKeepOut on M4   14 Short on M4
    9 Short on M5          9 Short on M3            9 Cut Short on V4      9 Cut Short on V5
    7 Metal Spacing on M6  5 Metal Spacing on M7    4 Short on M7          3 Short on M2
    3 Cut Short on V2      3 Cut Short on V3        3 EndOfLine on M6      9 others

Of the 189 markers, 67 are M6 shorts, and 55 of them lie at the notch walls
of the tiles (24 at x = 413.4 um, the wall of tiles 2 and 5; 15 at 209.3 um,
14 at 102.4 um and 2 at 520.3 um), with 10 more M6 spacing and end-of-line
markers at the same walls. On
each, a top wire on M6 begins 0.6 to 0.8 um inside the tile's body and runs
east into the notch; the marker is its overlap with the M6 blockage that
the flow draws over the L and with the tile's own VDD or VSS rail, which
ends 72 nm inside the wall. Most of these nets join only cells of the
pockets (``net2537``, ``net2534``, ``net2524``: two pins each, none on a
tile). They come down from an M7 track just inside the wall to M6 there,
since M7 crosses the tiles and the blockage stops only M6. Blocking V6 over
the L as well should move those drops into the notch. That was tried by a
detailed route of this run's global-route database with V6 blocked wherever
M6 is, with the same script and twelve threads otherwise, and was rejected::

   route passes, V6 blocked:   11857 2640 2410 378 264 243
   route passes, as made:      11515 2589 2360 328 202 189

.. list-table::
   :header-rows: 1

   * - markers after six passes
     - as made
     - V6 blocked over the L
   * - all
     - 189
     - 243
   * - M6 shorts
     - 67
     - 65
   * - V6 cut shorts
     - 0
     - 44 (38 at the walls)

The router placed its V6 cuts over the blockage as well, so the wires do not
come down from M7 in the notch because they cannot, not because they may
not. The likelier cause is the global route: a gcell at a wall holds both a
strip of the tile's body and of the notch, the blockage only lowers its M6
capacity, and the guides then give the detailed router an M6 segment that
starts over the body. Not tried yet: guides that keep M6 out of the wall's
gcells, or a blockage on M7 in a strip along each wall inside the body, so
that the drops' gcell lies in the notch. The flow is unchanged by this
trial.

Flat timing before the rounds
-----------------------------

``make flat-sta`` on this run's extraction (``FLAT_TOP_NETLIST`` and the
top's SPEF set to ``5_3_extract``; the rebuilt tile's final netlist and
SPEF) gave, before any repair round::

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  hold top>tile  tile>top  tile>tile  in tile  in top
   func     SS          -14.0      -14.0      -3.7      -6.0            7.2       7.0       none     19.9    -3.7
   func     FF          167.4        0.0      -7.5    -105.6           -6.4      -1.1       none      4.9    -7.5
   shift    SS           48.1        0.0       2.0       0.0           50.7      54.7       none     19.9     2.0
   shift    FF          202.0        0.0       3.2       0.0           16.6      17.6       none      4.9     3.2
   capture  SS          -13.8      -13.8      -3.6      -5.4            7.2       7.0       none     19.9    -3.6
   capture  FF          167.5        0.0      -7.4    -104.5           -6.4      -1.1       none      4.9    -7.4

Hold from the top into the tiles reads -6.4 ps at FF flat (``u_dist45``'s
coefficient registers into tile 4), where the flow, through the views and
the 19 ps added at the tiles' clock pins, read -10.3 ps on the same kind of
path: the margin covers the gap between the views and flat timing here,
with about 4 ps to spare. On the final top of ``top-route-12``, after both
rounds, flat timing had read -14.3 ps on these paths while the flow read them
as met. The misses inside the top (-7.5 ps, equalizer ports into the pockets'
lane registers) and setup (-14.0 ps at SS) are what the functional round
repairs. Shift passes flat at both corners.

The repair rounds and the final top
-----------------------------------

Make ran the rest of the top from this extraction, on twelve threads, with
the rounds' script of commit 6186624. Two starts stopped first, each with a
cause read from its log:

- With the parasitics source set and an incremental global route open
  around the repairs (the script of commit 3e84550), the functional round
  stopped in its first setup repair with GRT-0703 (no routed segment reaches
  the pin position), in the global router's update of the changed nets that
  each estimate now asked for. Setting the source again after the
  incremental route was opened stopped the same way. Commit 54e2438 repairs
  with no incremental route open and routes the unrouted nets with one
  global route afterwards (561 nets in 13 s; the router skips every net with
  wires).
- That start stopped in its detailed route's third pass with DRT-0206 on two
  nets with a pin that no wire reached (``net7912``, ``net11541``): nets
  joined by a removed buffer, whose old wires reach only their old pins.
  Commit 6186624 also unroutes the nets of removed cells and the changed
  pins' nets of reconnected ones (5 removed, 268 reconnected: 3 more nets).
  Its first try had stopped on two pins without an access point, so the
  round ran with those two nets unrouted from the start, as the make rule
  does on a second try.

The functional round (``logs/5_4_hold.log``)::

   hold: extracted slow setup WNS -51.8 ps, TNS -551.2 ps, hold WNS 11.6 ps, TNS 0.0 ps
   hold: extracted fast setup WNS 134.9 ps, TNS 0.0 ps, hold WNS -10.3 ps, TNS -892.1 ps
   hold: 10 root registers at 593.3 ps against a mean of 558.4 ps, 27 delay buffers of 16.0 ps, 2 removed
   hold: 4 clock drivers resized in 20 trials, 82 port registers more than 40 ps from the mean of 558.4 ps at SS, the worst 48.5 ps
   [INFO RSZ-0034] Found 76 slew violations.   (21 resized, 17 buffers in 55 nets)
   [INFO RSZ-0046] Found 316 endpoints with hold violations.   (203 hold cells)
   hold: func round slow setup WNS 8.3 ps, TNS 0.0 ps, hold WNS 9.6 ps, TNS 0.0 ps
   hold: func round fast setup WNS 156.6 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps
   hold: 220 new cells, 25 resized or moved, 346 nets unrouted
   detailed route, six passes: 1790 409 377 132 92 33 markers

against 170 markers after the same round of ``top-route-12``. Its extraction
read setup +6.6 ps at SS and hold +7.7 ps at SS and -2.3 ps at FF (one
endpoint, within the 19 ps added at the tiles' pins); 27,857 cells.

The shift round (``logs/5_5_shift.log``) read its input's extraction in
shift at setup +48.3 ps and hold -27.0 ps at SS and -37.2 ps at FF (into
``u_tile4/scan_in[3]``), and put in 36 HB4xp67 hold cells (the log counts
three insertions), to +12.1 ps and +8.2 ps. Its route ran twenty passes::

   438 218 212 73 30 29 29 26 25 25 25 ... 18

against 100 on ``top-route-12``. The skew stage swapped the Vt of 15 clock
buffers and left no port register more than 44.4 ps from the mean at SS or
at FF (79 more than 40 ps, the worst 42.5 ps). Fill, extraction and GDS
then gave (``logs/6_finish.log``)::

   finish: 27893 cells, 3572.4 um2, LVT 27619, RVT 2, SLVT 272 (1.0%)
   finish: slow setup WNS 10.2 ps, TNS 0.0 ps, hold WNS 7.6 ps, TNS 0.0 ps
   finish: fast setup WNS 158.0 ps, TNS 0.0 ps, hold WNS 6.9 ps, TNS 0.0 ps

Six pins stay over the slew limit at SS in the flow's final report
(``reports/final_electrical.txt``; the worst ``u_perf/wire2061/A``, 391 ps
against 320 ps, all inputs of long-wire buffers but the top clock gate's SE
pin at 366 ps). The shift round's ``repair_design`` found 42 such nets and
reported all of them repaired with no cell changed: with the parasitics
source at placement, a violating net is estimated again from its placement
before it is judged, and its short estimate passes. So setting the source
mended the timing of the nets that the rounds make, but not the slew of the
extracted nets that they leave; the slew repair needs the nets' extracted
load, for example by sizing their drivers from the extraction's own report.

.. image:: img/top_route13_final.png
   :width: 600
   :alt: final routed top of run top-route-13, cells coloured by unit

The final top of run ``top-route-13``, drawn from ``6_final.odb``, cells
coloured by unit, the tiles by their L.

The markers at the walls, read again, and the M7 strip trial
------------------------------------------------------------

The M6 markers of the route stage are of two kinds. Some are slivers of 5
to 83 nm beside a wall, where a wire drops from M7 to M6 on the M7 track
next to the wall on the notch's side: a VIA67's M6 enclosure reaches 27 nm
each side of its track, and the first track lies 8 to 32 nm from the walls
(``pair_parity_fail[2]``: M7 at x = 413.456 um, the wall at 413.424 um).
The others are M6 wires that start 0.2 to 1.1 um inside a tile's body and
meet the tile's VDD or VSS rail there. The top's M7 straps stand close to
three of the walls (VDD from 413.828 um, 0.4 um from the wall at 413.424 um;
VDD up to 209.172 um, 0.13 um from the wall at 209.304 um), and the global
router's gcells are 0.57 um wide, so the wall's gcell holds only two to six
M7 tracks on the notch's side.

A trial blocked M7 from 1.2 um inside each open vertical edge of the L to
the track beside it on the outside (24 strips, scripts outside the
repository), and ran the global route stage again from this run's shift
stage database: no overflow, setup +13.7 ps, hold +23.0 ps at SS and
+14.4 ps at FF after repair, 31 slew and capacitance misses, and 1.4% less M7
capacity (against +14.3, +23.3 and +14.5 ps and 26 misses here). Its
detailed route ran on three threads beside the repair rounds, reached 11,495
markers after the first pass (11,515 here), and was stopped in its second
pass so that sign-off had the memory and the cores; the trial has no
result yet, and the flow is unchanged by it.

Sign-off of the final top
-------------------------

``make signoff-top SIGNOFF_FLAGS=--record SIGNOFF_TOP_CORES=6`` at commit
6186624 ran both variants side by side. The project's own checks, started
beside them, ran the machine out of memory, and the kernel killed the
workload variant after its first checks; it was run again by hand with the
same configuration, ``--record`` and eight cores (``signoff run
signoff/eec_top.toml -j 8 --record --out build/so_top_full``), beside the
shift variant. Both read ``signoff/pending`` as it stood at their start, with
the rows of ``rtl`` and ``clocks`` of run ``top-route-12``. The verdicts::

   SIGNOFF FAIL eec_top-func (not signed off): 20 passed; failed: rtl, clocks; open: placement, macros,
     routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL eec_top-shift (not signed off): 20 passed; failed: rtl, clocks; open: placement, macros,
     routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``rtl`` and ``clocks`` fail only as "nothing fails under the pending row":
every item of both passes, and their rows are now removed. The rest:

- slack: setup met in every mode and corner (+7.7 ps at SS in func); hold
  met in shift (+6.6 ps at FF); hold -0.3 ps at SS in func and -0.5 ps in
  capture on ``eq_data[696]`` into ``u_dist67/blk_data[220]``, one endpoint.
- clocks: no port register over 44.4 ps from the mean at any corner.
- electrical: 6 slew pins at SS, 4 at TT, 1 at FF (see the rounds above).
- routing: 18 markers in 4 rule items (14 M6 shorts at the walls, 2 M6
  spacings and 1 M6 end-of-line against the blockage, 1 M3 spacing), and 6
  shorts to VDD or VSS at the walls near x = 102, 209 and 413 um.
- drc: 2 markers beyond a stock block's, M6.AUX.3 at (413.35, 40.83) and
  (413.35, 40.86) um, on 265 windows.
- lvs: 2 shorts, VDD to ``net12331``, ``net1400`` and ``net1492``, and VSS to
  ``net12171``, ``net1491`` and ``pair_even_flip[2]``; the rest matches.
- placement and macros: the tool's reading of the tiles' notches, as before
  (480,393 overlaps, all in the notches).
- power and IR: 202.41 mW in the workload (15.52 mW in the top's own
  cells), VDD 1.32% and VSS 1.02%; 41.30 mW in the shift run, VDD 0.39% and
  VSS 0.55%; both within 2.08%.
- levels, goals, crossings, exceptions, sdc, constrained, corners,
  parasitics, grid, bench, coverage, mutants, gatesim, equiv, structure,
  design and size pass.

The project's own checks on the final netlists at commit 6186624:
``scan-sim`` PASS from three starts (141 chains, an unload after two capture
pulses), ``reset-sim`` PASS, ``check-targets`` PASS (top chains of 251 to
252 flops, SLVT 1.0%, channels 9.72 to 10.00 um), ``capture-enable`` PASS
(3,266 scan flops), and ``flat-sta`` FAIL::

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  hold top>tile  tile>top  tile>tile  in tile  in top
   func     SS            9.6        0.0      -4.5     -11.6           20.5      12.9       none     19.9    -4.5
   func     FF          166.9        0.0      -7.4     -36.0            9.8      -0.2       none      4.9    -7.4
   shift    SS           85.3        0.0      19.9       0.0           50.9      57.2       none     19.9    29.5
   shift    FF          222.5        0.0       4.9       0.0           16.9      18.8       none      4.9    10.8
   capture  SS            9.6        0.0      -4.5     -11.3           20.5      12.9       none     19.9    -4.5
   capture  FF          166.8        0.0      -7.5     -37.0            9.8      -0.2       none      4.9    -7.5

Hold from the top into the tiles now reads +9.8 ps at FF flat (-14.3 ps on
``top-route-12``): the tiles' views without the driving cell and the 19 ps
at their clock pins close review row C6 on this run. The misses left are
the port path that sign-off also reads (-7.5 ps flat at FF, -0.5 ps at
sign-off at SS and met there at FF; the difference between the two readings
was not traced) and one path from tile 2 into ``u_collect`` at
-0.2 ps. ``make views`` at 6186624 wrote and checked the views of both
levels from these final databases (the top's LEF 622.566 x 201.748 um,
1,382 pins; clk to ``fec_data[0]`` 717.6 ps at SS).

``signoff run signoff/eec_top.toml -j 10 --release`` at commit 83fa69d, on
the same database with the pending list as now::

   SIGNOFF FAIL eec_top-func (not signed off): 23 passed; failed: placement, macros, routing, drc, lvs,
     slack, electrical; not applicable: frozen, antenna, rebuilt, faults

``rtl`` and ``clocks`` pass there, and ``record`` finds every figure within
2% of ``runs/signoff.csv``. The seven failures are the open items, which a
release does not allow.
