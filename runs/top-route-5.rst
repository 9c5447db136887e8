Top with the registered coefficient offer and 13 chains (top-route-5)
======================================================================

The top was built again from synthesis in its own folder (``make
TOP=build/eec_top5 finish-top``), on the tile views of run ``tile-route-2``,
with the changes that the sign-off of run ``top-route-4`` and its extracted
timing called for:

* ``eec_adapt``: the coefficient offer is a register loaded from registers
  alone (``runs/rtl-freeze.rst``, changes after the freeze, and review row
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
third pass at the end of the session, so its database, the repair rounds on
the extracted wires, the GDS and sign-off are left to the next session, which
resumes at the route stage from the database of the global route.
