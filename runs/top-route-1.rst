Top scan, clock tree and global route (top-route-1)
===================================================

The top was built from synthesis through its scan chains, clock tree and
global route on the frozen RTL (commit 2039f51, with the flow changes that
landed after it), on six threads. The tile entered as its abstract, written
by ``flow/tile/abstract.py`` from the grid stage of run ``tile-route-2``,
since the routed tile did not exist yet, and it was timed by budget views
moved by the tile's mean insertion delay from that run (241.1 ps at SS,
144.4 ps at FF). The run was stopped during the setup repair on the global
route, so the top has no detailed route, GDS or parasitics yet.

Global route overflow
---------------------

A trial global route of the placed top, at the platform's layer adjustment of
0.25 and with two congestion iterations, reported::

   M3 1126611 302214 26.83% 2 / 10 / 93386
   M7  550836   2983  0.54% 0 /  2 / 31
   Total 5325635 1048438 19.69% 24 / 22 / 171481

M7 carried 1,776 um of wire, only 16 um of it over the tiles, while 64,199 um
of M3 ran over the tiles. Over tile 0, all 447 global-routing cells sampled
had every M7 track blocked, even with every M7 strap and via deleted. Taking
M6 out of the tile's abstract opened M7 in 432 of them. The global router
blocks the layer above a macro's highest obstruction, so the abstract's M6
obstruction closed M7 over every tile, and the lanes that the floorplan sends
across a row of tiles on M7 had no layer.

The top's copy of the abstract now leaves out the M6 obstruction, and
``flow/top/global_route.tcl`` puts an M6 routing blockage over each L (16
shapes). M7's resources went from 550,836 to 1,759,216. The overflow then moved
to the horizontal layers of the 5 um south margin and the channel between the
rows, which carry the south tiles' input lanes and the coefficient broadcast
between the west and east pockets:

.. list-table::
   :header-rows: 1

   * - placed top, two congestion iterations
     - overflow
   * - M6 in the abstract, 5 um south margin
     - 171,481
   * - M6 blocked by the top instead, 5 um south margin
     - 68,011
   * - the same, 10 um south margin
     - 24,598
   * - the same, 15 um south margin
     - 24,446

The south margin is now 10 um, and the die is 201.748 um tall instead of
196.756 um. The full global route then ended with no overflow on any layer,
with 753,378 um of wire over 24,974 nets. Design review row I1 records the
change.

Scan and clock tree
-------------------

The top's 3,630 scan flops form 12 chains on ``scan_in`` and
``scan_out[128 +: 12]`` of 302 or 303 flops each. The 10 flops on the
free-running ``clk`` stay plain: the phase counter, its reset register, the
``scan_phase`` register and the first ``rst_n`` register. They are found by
their clock net, since synthesis renamed two of them. No chain ends on a
synchronizer's first stage, and the 128 tile chain pins go to their own top
ports.

.. list-table::
   :header-rows: 1

   * - point
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - placement (ideal clocks)
     - +7.7 / 0
     - +16.0
     -
   * - after the tree and its repair
     - -55.9 / -71.9
     - +3.7
     - +3.3
   * - global route, before repair
     - -1,094.2 / -179,979.9
     - -139.5
     - -147.9

The tree has 317 clock buffers, 111 delay buffers added by the tree builder and
5 delay buffers before the top's own gate, which make its flops meet the tiles'
insertion: the mean clock arrival at SS is 623.5 ps at the top's flops,
368.3 ps at the tile pins and 609.4 ps at the tiles' own flops (pin plus
insertion), and at FF 384.0, 241.5 and 385.9 ps. Hold repair after the tree put
in 6,138 buffers, and its buffer allowance was raised to 40% because it had
stopped at 10%. The tree is about 620 ps deep at SS, so the 5% derates cost
the 784 equalizer lanes about 60 ps of hold, which is where most of those
buffers come from.

The worst setup path after the tree runs from ``u_tile3/dec_valid`` to
``fec_valid``, through the budget view's 461.8 ps of clock-to-output and
241.1 ps of insertion, and should shrink with the routed tile's views. The
next, at -8 ps, is real: ``eq_valid`` into the pocket clock gates.

The router needed 39 of its 50 extra congestion iterations to end with no
overflow. The global route was timed again on the tree-stage database, with
the same settings and no repair, to read the worst paths (SS)::

   Startpoint: u_adapt/next_epoch_odd$_SDFFE_PN0P_
   Endpoint: u_dist45/coef_thresh[63]$_DFF_P_
                         774.6  774.6   clock network delay (propagated)
        2  106.9   26.8   57.7 1202.1 v load_slew1453/Y (BUFx12_ASAP7_75t_L)
        1   59.1   85.1  878.2 2080.2 v wire1452/Y (BUFx12f_ASAP7_75t_L)
        2   18.3   57.8  466.9 2547.2 v wire1451/Y (BUFx16f_ASAP7_75t_L)
                         584.6 1473.4   clock network delay (propagated)
                               -1094.2   slack (VIOLATED)

The five worst paths all run from ``eec_adapt`` in the south-west pocket to
the coefficient registers of the east pockets (``u_dist23`` and
``u_dist45``). Two repeaters placed by the placement repair drive 878 and
467 ps into loads of 59 and 18 fF, so these wires are long and on thin,
resistive layers: the coefficient broadcast crosses the die horizontally,
where only M2, M4 and M6 run, M6 is blocked over the tiles and M7 runs only
north to south. The launch clock is also 190 ps later than the capture clock
on these paths. The fixes to weigh next are repeaters spaced for the layer
that the router gives these nets, a layer range or wider wires for the
broadcast, and a clock tree balanced between the pockets.

The worst hold paths (-147.9 ps at FF) run from the output registers in the
north strip to ``fec_data``. The port budgets count from the register nearest
the mean clock arrival, which is ``u_stagger/phase_noscan[1]`` at 561.2 ps,
while the output registers' clock arrives at 359.7 ps. The tree is thus about
200 ps apart between the free-running phase counter and the north strip. The
repair on the routed guides put in 794 buffers and resized 954 cells, and had
reached -470.5 ps (worst endpoint ``u_tile1/blk_data[90]``) when it was
stopped.

Not run
-------

Detailed route, fill, GDS, parasitics, the routed tile's views and sign-off of
the top. A sign-off run of every check but the function group
(``signoff run signoff/eec_top.toml --only gatesim,...,record``) failed 26
checks: 25 because ``build/eec_top/6_final.odb`` or the tile's
``eec_tile_SS.lib`` does not exist, which ``signoff/pending`` lists, and the
goals because that run left the bench out. ``flow/top/detail_route.tcl``, ``finish.tcl`` and the
``signoff-top`` target are written but have not run. The early IR of the
grid was not run again for the taller die.
