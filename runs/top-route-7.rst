Top with the constant field wired and the grid's vias spaced (top-route-7)
=========================================================================

The top was built again from synthesis in its own folder (``make
TOP=build/eec_top7 TOP_CPUS=8-13 finish-top``, commit d13b85f), on the tile
views of run ``tile-route-2``, with the changes that the sign-off of run
``top-route-5`` called for:

* ``eec_adapt`` holds 242 of the 252 bits of each coefficient set in its
  registers and wires the constant field from the reset set
  (the record *RTL freeze*), so that the ``rtl`` check no longer meets a
  register that synthesis tied off;
* six M9 straps for each bump column, written as one ``add_pdn_stripe`` with
  three nets of each rail, since six separate definitions made the grid
  generator drop every other strap; each pad is pinned on three straps of
  its own net;
* ``add_pdn_connect`` between M2 and M7 with a cut pitch of 0.078 um, which
  took the V6 arrays from 34 nm to 46 nm spacing (the deck wants 45);
* constant nets tied at their loads (``repair_tie_fanout -separation 1``)
  after the synthesis buffers are removed, since the worst slew misses of
  ``top-route-5`` (2.74 ns) were one TIELO in ``u_adapt`` driving
  ``set_energy[10]`` to ``set_energy[19]`` of all four pockets through one
  BUFx2;
* ``repair_design`` with 20% slew and capacitance margin at the tree stage,
  and hold margins of 30 ps at the tree and 15 ps at global route in place of
  6 ps, since in ``top-route-5`` the hold of ``u_dist01/vote_sum`` into
  ``u_adapt/set_thresh`` read +6.0 ps on the guides and -21.9 ps extracted
  (the capture clock went from 385.5 ps to 418.6 ps);
* a new stage, ``5_0_shift``, repairs the shift mode on the built tree before
  the global route, so that the route takes its cells.

Synthesis to shift repair
-------------------------

14,122 cells after synthesis and the same 3,878 flops as before the change::

   synth_stat: synth_cells        14122
   scan_stitch: 13 chains of 297 to 298 flops
   place: worst slack max 32.0, worst slack min 16.0, tns max 0.0

``remove_buffers`` took out 1,015 synthesis buffers, and the tie repair put in
84 TIELO and 4 TIEHI cells. At the tree stage ``repair_design`` found 1,154
slew misses, resized 929 cells and added 137 buffers. Hold repair put in
6,374 buffers (4,167 in ``top-route-6`` at the old margin). After the repair
the slow corner read setup -3.7 ps (TNS -6.6 ps) and hold +40.8 ps, the fast
corner hold +24.9 ps, for 104,240 um2 of cells (83% of the free area).

The shift mode on the built tree read setup -22.0 ps and hold -168.8 ps at
SS and -111.1 ps at FF (505 endpoints, the worst ``u_tile1/scan_in[2]``). The
``5_0_shift`` round resized 376 cells and added 3 hold buffers, and left
setup +4.9 ps at SS and hold +33.8 ps at SS and +26.9 ps at FF, for
104,339 um2.

The ``rtl`` check of sign-off on this netlist (``--only rtl`` on the
``5_0_shift`` database) passed 7 of its 8 items. The eighth failed only
because the pending row for ``rtl`` still stood with nothing left under it,
and the row was then removed. 90 of its 15,505 compare points rest on its
random cycles alone.

Global route was not read
-------------------------

The global route started with the platform's 0.25 layer adjustment and was
still in its extra overflow iterations (44 of 50, about 3.5 minutes each)
after 71 minutes; ``top-route-5`` had needed 34. A second global route of the
same ``5_0_shift`` database with an adjustment of 0.15 ran beside it, and had
reached its 18th extra iteration. The session ended during both, and the next
session's machine held no build folder, so neither result was read and the
databases of this run are lost. The 2,200 extra hold buffers of the 30 ps
margin are the likely cause of the longer overflow repair; this was not
measured.

What the next top run takes from this
-------------------------------------

The grid, tie and margin changes are in the committed flow. A rebuild needs
the tile's views again, which the tile flow rebuilds (run ``tile-route-3``).
The next top run reads the congestion report of its global route before
choosing between the 0.25 and 0.15 adjustments or a lower hold margin at the
tree.
