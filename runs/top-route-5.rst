Top with the registered coefficient offer and 13 chains (top-route-5)
======================================================================

The top was built again from synthesis in its own folder (``make
TOP=build/eec_top5 finish-top``), on the tile views of run ``tile-route-2``,
with the changes that the sign-off of run ``top-route-4`` and its extracted
timing called for:

* ``eec_adapt``: the coefficient offer is a register loaded from registers
  alone (the record *RTL freeze*, changes after the freeze, and review row
  I6);
* 13 top chains in place of 12, since the offer brings the top to 3,864 scan
  flops;
* no ``repair_design`` in the global route stage, which stopped with
  ``GRT-0183`` there;
* six detailed-route passes in place of two;
* after the route, an extraction and a repair round on the extracted wires in
  each of func and shift, each routing its own changes (review row I7).

Two starts stopped early
------------------------

The first start (commit d905db6) stopped at the top's scan stitch::

   scan_stitch: a chain of 322 flops exceeds the limit of 320

The second (commit 419cb90, 13 chains) took the advance of the epoch count
from ``eq_valid`` into the offer in the same cycle. Its tree stage left setup
at -43.8 ps at SS, on 252 paths from the ``eq_valid`` port into the offer
register::

   cts: repaired slow setup WNS -43.8 ps, TNS -6483.1 ps, hold WNS 8.4 ps, TNS 0.0 ps

and its global route stopped in the repair, before any buffer was legalized::

   global_route: routed slow setup WNS -92.1 ps, TNS -18144.7 ps, hold WNS 2.9 ps, TNS 0.0 ps
   [ERROR GRT-0183] Net net8243: heap underflow during 3D maze routing.

The third start (commit 3d7cde5) loads the offer from registers alone and
leaves ``repair_design`` to the rounds after the route.

Synthesis to clock tree (third start)
-------------------------------------

14,222 cells after synthesis (2,013.6 um2), 27 clock gates, 3,874 flops,
against 13,327 cells and 3,640 flops in run ``top-route-4``::

   scan_stitch: wrote build/eec_top5/reports/scan_chains.txt, 13 chains of 297 to 298 flops
   place: worst slack max 33.1, worst slack min 16.0, tns max 0.0
   cts: tree slow setup WNS -57.7 ps, TNS -164.2 ps, hold WNS -104.8 ps, TNS -27334.9 ps
   cts: repaired slow setup WNS 13.4 ps, TNS 0.0 ps, hold WNS 8.9 ps, TNS 0.0 ps
   cts: repaired fast setup WNS 131.9 ps, TNS 0.0 ps, hold WNS 1.4 ps, TNS 0.0 ps

The repair inserted 4,178 hold buffers. The worst setup path after the tree
is the phase counter into ``u_dist23``'s stagger gate (+13.4 ps), and
``eq_valid`` into ``u_dist45/blk_valid`` has +23.2 ps, against -40.6 ps after
global route in run ``top-route-4``.

Global route
------------

The first global route took 36.0 minutes, with 701,947 um of wire and no
overflow. The stage took 63 minutes in all::

   global_route: routed slow setup WNS -36.9 ps, TNS -822.1 ps, hold WNS -11.2 ps, TNS -84.7 ps
   global_route: 733 slew and capacitance misses after the repaired route
   global_route: repaired slow setup WNS 5.8 ps, TNS 0.0 ps, hold WNS -13.5 ps, TNS -33.5 ps
   global_route: repaired fast setup WNS 133.8 ps, TNS 0.0 ps, hold WNS -21.9 ps, TNS -2353.3 ps

against -53.4 ps of setup and -36.3 ps of hold at FF after the same stage of
run ``top-route-4``. The repair met setup at SS with 10 buffers and 199 hold
buffers. Without ``repair_design`` in this stage, 733 slew and capacitance
misses are left on the routed guides (66 in run ``top-route-4``), for the
functional repair round after the route.

Detailed route
--------------

The route stage ran on twelve threads and was held for 17 minutes while the
shift variant of run ``top-route-4``'s sign-off finished, so that the two did
not exceed the machine's memory together (the router peaked at 23.7 GB). The
first two passes left fewer markers than in run ``top-route-4``::

   pass 0: Number of violations = 17829 (19,522 in top-route-4)
   pass 1: Number of violations = 2060 (2,166 in top-route-4)

Each took about 55 minutes, with the sign-off beside it. The stage was in its
third pass at the end of that session. The next session ran it again from
the database of the global route, on twelve threads and with nothing else
beside it (commit 8950b48, whose flow for this stage is unchanged):

.. list-table::
   :header-rows: 1

   * - pass
     - markers left
     - minutes
   * - 0
     - 17,829
     - 43.3
   * - 1
     - 2,060
     - 44.1
   * - 2
     - 1,594
     - 9.4
   * - 3
     - 431
     - 6.5
   * - 4
     - 306
     - 4.1
   * - 5
     - 298
     - 3.6

The stage took 111 minutes and peaked at 23.7 GB. The 298 markers left are
182 shorts, 146 of them on M6, most against the tiles' M6 obstructions beside
their pins (113 name an obstruction), and they cluster at x = 400 to 450 um,
between the middle tile pairs. The passes had stopped gaining, so more passes
of this kind would not clear them; the repair rounds route them again.

Extraction
----------

The extraction of the routed top, before any repair, read::

   finish: slow setup WNS -34.5 ps, TNS -157.1 ps, hold WNS -43.9 ps, TNS -1106.2 ps
   finish: fast setup WNS 107.2 ps, TNS 0.0 ps, hold WNS -49.1 ps, TNS -9417.2 ps

against -196.9 ps of setup at SS and -74.1 ps of hold at FF on the extracted
wires of run ``top-route-4``. The registered coefficient offer removed the
-196.9 ps path.

Functional repair round
-----------------------

The round on the extracted wires (``flow/top/hold.tcl`` in func, commit
aa897eb with the leaf threshold at 41.5 ps) first moved the clock taps that
the port-register skew limit (5% of the period, 44.4 ps from the mean clock
arrival) calls for, and then repaired design rules, setup and hold.

The tree builder had balanced the ten registers on the root clock (the phase
counter, its reset register and the first reset register) against the
stagger gates, 28 delay buffers of 15.8 ps down a chain, so they were clocked
45 ps after the mean arrival. Three of them are port registers. The round
removes the buffers nearest them, as many as the offset calls for::

   hold: 10 root registers at 613.6 ps against a mean of 568.3 ps, 28 delay buffers of 15.8 ps, 3 removed
   hold: root registers now at 565.5 ps, on delaynet_91_clk

It then resizes the drivers of the leaves whose port registers lie nearest
the limit. The first version judged each resize on the leaf's own registers
and sized up nine drivers of ``u_dist01``'s leaves, which delayed their
sibling leaves through the larger load on the parent: the port registers
more than 44.4 ps from the mean went from 2 to 19, and that start was
stopped before its route. The round now judges each resize on all 1,252
port registers, and tries only the leaves within 3 ps of the limit, since
each judgement times the whole top (about two minutes a leaf)::

   hold: 1252 port registers on 92 leaves, 197 more than 40 ps from the mean at SS, the worst 44.5 ps
   hold: 6 clock drivers resized, 116 port registers more than 40 ps from the mean of 568.2 ps at SS, the worst 44.6 ps

The worst port register stays at 44.5 ps, on a leaf whose mean lies further
inside the limit. The repair then read::

   hold: func round slow setup WNS 8.8 ps, TNS 0.0 ps, hold WNS -16.1 ps, TNS -388.0 ps
   hold: func round fast setup WNS 138.8 ps, TNS 0.0 ps, hold WNS -13.9 ps, TNS -311.6 ps
   hold: 1581 new cells, 468 resized or moved, 2375 nets unrouted

The round then legalized its cells and started the incremental global route
of the 2,375 nets that it had unrouted. That route was still in its maze
routing (``FastRouteCore::mazeRouteMSMD`` under ``endIncremental``, on one
thread) after 35 minutes, against a few minutes for the 932 nets of the trial
round on the extracted wires of run ``top-route-4``. The round was stopped
there, so that the sign-off of the routed top could finish within the
session, and no database of the repair rounds exists yet. The next session
resumes at this round from the extracted database; the long incremental route
is the first thing to look at, since the hold buffers crowd into the pockets
where the route left its markers.

Sign-off of the routed top
--------------------------

``signoff`` ran in full on the routed and extracted database, before any
repair round (``build/eec_top`` pointing at the route stage's database and
its GDS), from a checkout of commit aa897eb, whose RTL is the run's, in the
workload variant, after both variants of the tile had been signed off again
at that commit (``SIGNOFF PASS`` each). The top run started while the tile's
sign-off was still rewriting its report, so the top's power, IR and levels
checks stopped on the missing file; they were run again alone in both
variants (``--only power,ir,levels``) once the tile's runs had finished. A
full shift variant was started beside them and stopped when the machine's
free memory fell to 1.2 GB; its other checks read the same layout and timing
as the workload variant's. Verdict: ``SIGNOFF FAIL``.

.. list-table::
   :header-rows: 1

   * - check
     - top-route-4 (b08cdbb)
     - top-route-5 (aa897eb)
   * - setup, worst at SS
     - -196.9 ps (func)
     - -7.7 ps (func), -34.5 ps (shift), -30.3 ps (capture)
   * - hold, worst
     - -119.3 ps at FF (func), -171.9 ps at SS (shift)
     - -49.1 ps at FF (func), -171.9 ps at SS (shift)
   * - port-register skew at SS
     - 232.2 ps, 220 of 1,252 over 44.4 ps
     - 46.1 ps, 4 of 1,252 over 44.4 ps
   * - clock slew at TT
     - 68.1 ps on 6 pins
     - met
   * - slew at SS
     - 265 pins, worst 3.66 ns
     - 1,144 pins, worst 2.74 ns
   * - router markers
     - 1,914
     - 319
   * - DRC
     - 77,988 markers on 265 of 1,323 windows
     - 75,383 markers in 5 rules on 265 of 1,323 windows, 75,308 of
       them V6 spacing
   * - LVS shorts
     - 49
     - 4
   * - power and IR, workload
     - 202.5 mW, VDD 1.62%, VSS 0.98%
     - 202.0 mW, VDD 1.28%, VSS 1.07%
   * - power and IR, shift run
     - 41.9 mW, VDD 0.62%, VSS 0.45%
     - 42.3 mW, VDD 0.57%, VSS 0.53%

The passing checks: lock, design, bench, coverage, mutants, gatesim, size,
equiv, structure, grid, parasitics, corners, constrained, sdc, and (run
alone) power, IR and levels. The setup misses are short paths of the repair
rounds' kind; the shift hold into the tiles' chain heads is what the shift
round was written for, and the functional round had met setup and left
-16.1 ps of hold before its route was stopped. The 1,144 slew misses are on
the registered offer's long wires to the pockets, which no stage has
buffered since ``repair_design`` left the global route stage; the functional
round runs it.

Three checks fail for reasons of their own. ``rtl`` stops with an error:
nothing behind the ``[[retimed]]`` entries changed in its random runs. Bit 187
of every coefficient set is a constant 1, which synthesis ties high, and the
pockets' ``coef_energy[15]`` that it feeds never changes, so a retimed entry
cannot serve a constant; the RTL's registers have to drop the constant bits.
``crossings`` and ``exceptions`` each fail on an entry written for a chain
that starts or ends on an APB register (a crossing entry for the tail and a
bound from ``scan_in`` to ``pclk`` for the head). This run's stitch happened
to put none there, so both matched nothing. The stitch now keeps APB
registers off the ends of every chain (commit 2fbf80c), and both entries are
removed.

The placement and macro checks still take the tiles' notches for overlaps
(484,603 overlaps, padding on the eight tiles), as on run ``top-route-4``.

Of the 75,383 DRC markers, 75,308 are V6 spacings and 26 are M9 widths over
2 um, against 21 rules and 77,988 markers on run ``top-route-4``, whose rule
list was not kept. Both sit at or above the top signal layer, where the grid's
M7 straps meet the route, and the first V6 markers lie in the west pockets;
they were not looked into further within the session. ``runs/signoff.csv`` holds this
run's workload-variant figures without power, whose check stopped on the
tile's report there; the shift variant's rows are still those of run
``top-route-4``.
