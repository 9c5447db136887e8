Run top-route-18: repair rounds that keep their routed nets
===========================================================

Make built the top at commit 710d994 on the RTL of 86aafe2 and the tile of
run ``tile-route-4`` (unchanged; its GDS streamed again without time stamps
at 6f9eb77 and signed off again, below). The stages up to the route were
not run again: their inputs are those of run ``top-route-15``, whose tree
stage, global route, route and extraction make kept. The functional round,
the shift round, the skew stage and the final stage ran with the flow of
710d994, on twelve threads for the rounds and extractions, as before.

Against run ``top-route-15`` the flow has four changes, each from a cause
read on a run:

* The functional round no longer widens the long tree nets (d7f1eee).
* Setup repair in the rounds removes no buffer (``-skip_buffer_removal``,
  7d2be89), from run ``top-route-16`` (below).
* A cell that the rounds swap in threshold voltage alone keeps its place and
  its wires (710d994), from run ``top-route-17`` (below). ASAP7's LVT, RVT
  and SLVT cells of one kind differ only in the implant layers of their
  LEF.
* Each round deletes its access file before it starts (7d2be89), so that a
  round on a new input does not unroute the nets that an earlier run's
  attempt had listed.

Runs top-route-16 and top-route-17: functional rounds that were stopped
-----------------------------------------------------------------------

Both ran the head's flow of their commit from the functional round on the
same routed top, and were stopped in their shift rounds once the functional
round's extraction had been read. Each round's clock step read as on
``top-route-15``::

   hold: 10 root registers at 596.9 ps against a mean of 528.6 ps, 27 delay buffers of 16.0 ps, 4 removed
   hold: 1252 port registers on 95 leaves, 82 more than 40 ps from the mean at SS or FF (528.4 ps at SS), the worst 59.7 ps
   hold: 1 clock drivers resized in 20 trials, 66 port registers more than 40 ps from the mean at SS or FF, the worst 61.7 ps

.. list-table::
   :header-rows: 1

   * - run, commit
     - round's estimate, setup at SS
     - round's extraction, setup at SS
     - what the trace showed
   * - ``top-route-16``, d7f1eee
     - +5.2 ps
     - -64.1 ps, TNS -117.6 ps
     - setup repair removed 93 buffers, among them the long-wire buffer
       ``wire2597``; the joined net from ``wire2598`` to
       ``u_dist23/blk_data[20]`` was laid 189 um long (90 um before): 111.7
       ps of wire delay and 338 ps of slew at the register
   * - ``top-route-17``, 7d2be89
     - +5.0 ps
     - -37.2 ps, TNS -283.8 ps
     - the round unrouted the nets of every resized cell, Vt swaps among
       them; on ``eq_data[182]`` into ``u_dist23/blk_data[42]`` the nets of
       ``wire2548`` and ``wire2547`` (swapped to SLVT) were laid again with
       6 fF more each: -10.0 ps before the round, -40.7 ps after

Hold on both extractions was met at SS and -5.2 ps at FF, which the shift
round and the skew stage repair.

Functional round
----------------

The first attempt stopped on two pins without an access point
(``u_dist67/blk_data[222]`` and ``u_regs/prdata[21]``, their SE pins), and
the second ran with their nets unrouted, as the rule allows::

   hold: 89 cells swapped in threshold voltage alone, their wires kept
   hold: 528 cells reconnected and 4 removed
   hold: 2 nets unrouted for pins that a former attempt found without an access point
   hold: 35 more nets unrouted for their router markers
   hold: 540 new cells, 108 resized or moved, 744 nets unrouted
   hold: 21 DRC markers after the last iteration
   finish: slow setup WNS -29.8 ps, TNS -236.1 ps, hold WNS 21.9 ps, TNS 0.0 ps
   finish: fast setup WNS 141.3 ps, TNS 0.0 ps, hold WNS -5.2 ps, TNS -5.2 ps

The round's estimate again read +5.0 ps of setup at SS. Traced on
``eq_data[174]`` into ``u_dist23/blk_data[34]``: -45.0 ps before the round
and -29.8 ps after, with the same wires. The round's only change on that
path was ``wire2567`` to SLVT (10 ps), and its reference register moved
7.7 ps earlier with the root registers' tap. The resizer estimates the nets
of a swapped cell again from its placement, so the repair saw the path's two
long nets (40.6 and 45.9 ps on their wires) as shorter, and stopped. The
input lanes of ``u_dist23`` run from ports near x = 160 to 180 um to
registers near x = 436 um, through seven to nine hold buffers, a port
buffer and two or three long-wire buffers.

Shift round, skew stage and final database
------------------------------------------

The shift round put in 42 cells and routed its 60 nets and the 16 marker
nets in twenty passes to 4 markers (7 on ``top-route-14``). Its extraction
read setup -33.1 ps at SS and hold -5.2 ps at FF. The skew stage::

   skew: 1252 port registers on 95 leaves, 121 more than 40 ps from the mean at SS or FF, the worst 68.1 ps
   skew: 11 buffers swapped in 25 trials, 48 port registers more than 40 ps from the mean at SS or FF, the worst 47.5 ps
   skew: slow mean 521.9 ps, 16 port registers over 44.4 ps from it
   skew: fast mean 336.0 ps, 48 port registers over 44.4 ps from it
   skew: 29 endpoints under 2.0 ps of setup at SS, the worst -33.0 ps
   skew: 89 cells to SLVT, 1 endpoints under 2.0 ps of setup left
   skew: 274 input paths under 55.0 ps of setup at SS
   skew: 1085 cells of input paths to SLVT, 59 input paths under 55.0 ps of setup left
   skew: 4 buffers to RVT, 0 endpoints under 2.0 ps of hold left
   finish: 31260 cells, 3829.0 um2, LVT 29782, RVT 6, SLVT 1472 (4.7%)
   finish: slow setup WNS -11.7 ps, TNS -11.7 ps, hold WNS 22.6 ps, TNS 0.0 ps
   finish: fast setup WNS 141.0 ps, TNS 0.0 ps, hold WNS 2.3 ps, TNS 0.0 ps

The port registers over 44.4 ps sit on ``clknet_leaf_0``,
``clknet_leaf_103`` and ``clknet_leaf_99``, three of the 14 leaves on
``wire2680``'s 149 um net in the south lane; the skew stage made the driver
of ``clknet_leaf_0`` and the five levels above it SLVT. The setup miss left
is ``eq_data[157]`` into ``u_dist23/blk_data[17]``, all of whose cells are
SLVT: nine hold buffers (165 ps) and two nets of 20 and 21 fF behind
``wire2605`` and ``wire2604`` (70.0 and 68.1 ps). The final report lists 6
pins over the slew limit at SS, all inputs of long-wire buffers on nets of
about 200 um from the output pins of tiles 1 and 3 (the worst
``wire2169/A``, 388.7 ps against 320 ps), which the rounds cannot size,
since a tile drives them. The skew stage took 60 minutes, most of it in the
step for flat timing's reference.

Sign-off
--------

The tile's GDS, streamed again without time stamps, was signed off first:
``make signoff-tile SIGNOFF_FLAGS=--record`` at commit 05f4675 (the stream
change uncommitted; committed as 6f9eb77) gives ``SIGNOFF PASS`` in both
variants (27 checks each), with the figures of ``runs/signoff.csv``
unchanged.

``signoff run signoff/eec_top.toml -j 9 --record --out build/so_top_full``
(signoff 1.6d) on the final database at commit 710d994, with the pending
rows of ``top-route-14``, took 32 minutes (DRC ended last, at 1,881 s); the
shift variant ran beside it for power, IR and levels alone (``--only``)::

   SIGNOFF OPEN eec_top-func (not signed off): 22 passed; open: placement, macros, routing, lvs, slack,
     clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PARTIAL eec_top-shift (not signed off): 3 passed

No check fails outright; each open check is one of ``signoff/pending``,
whose rows now give the figures of this run.

.. list-table::
   :header-rows: 1

   * - check
     - top-route-14
     - top-route-18
   * - hold (``slack``)
     - -0.8 ps at SS in func, -1.2 ps in capture (``eq_data[699]``)
     - met in every mode and corner (+8.4 ps)
   * - setup (``slack``)
     - met, +3.6 ps at SS
     - -10.3 ps at SS in func, -10.1 ps in capture (``eq_data[157]`` into
       ``u_dist23/blk_data[17]``, 1 endpoint)
   * - port-register skew (``clocks``)
     - 51.6 ps at SS, 56.0 ps at FF, 32 of 1,252 over 44.4 ps
     - 44.7 ps at SS (9 over), 45.2 ps at TT (16), 47.2 ps at FF (48), all
       on ``clknet_leaf_0``, ``clknet_leaf_103`` and ``clknet_leaf_99``
   * - slew (``electrical``)
     - 1 pin, ``u_top_clock_gate/u_icg/SE`` at 0.4115 ns
     - 6 pins at SS, inputs of long-wire buffers on nets from tiles 1 and 3,
       the worst ``wire2169/A`` at 0.3887 ns; 1 at TT (0.3209 ns), none at
       FF
   * - router markers (``routing``)
     - 7 (6 M6 shorts at tile 1's wall, 1 M3 spacing)
     - 4 (3 M6 shorts of ``net1419`` at tile 1's wall, 1 M3 spacing of
       ``net2305``)
   * - ``drc``
     - clean beyond a stock block's
     - passes
   * - ``lvs``
     - 2 shorts
     - 1 short (VDD to ``net1419``)
   * - ``levels``
     - pass
     - pass, on the tile's run of the same GDS
   * - workload power and IR
     - 205.06 mW, VDD 1.34%, VSS 1.04%
     - 206.88 mW, VDD 1.35%, VSS 1.04%
   * - shift power and IR
     - 41.30 mW, VDD 0.37%, VSS 0.55%
     - 42.41 mW, VDD 0.38%, VSS 0.55%

Flat timing
-----------

``make flat-sta`` on the final netlists of ``tile-route-4`` and
``top-route-18`` at 710d994 gives FAIL::

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  hold top>tile  tile>top  tile>tile  in tile  in top
   func     SS          -26.2      -47.4      18.9       0.0           18.9      40.8       none     20.0    28.4
   func     FF          140.9        0.0       5.5       0.0           14.3       6.5       none      5.5     8.5
   shift    SS           81.9        0.0      20.0       0.0           65.7      68.4       none     20.0    28.4
   shift    FF          244.9        0.0       5.5       0.0           30.4      24.4       none      5.5     8.5
   capture  SS          -26.5      -48.6      18.9       0.0           18.9      40.8       none     20.0    31.4
   capture  FF          140.7        0.0       5.5       0.0           14.3       6.5       none      5.5    none

Hold is met flat in every mode: from the top into the tiles +14.3 ps at FF
(-1.6 ps on ``top-route-14``), from the tiles into the top +6.5 ps (-0.1
ps) and inside the top +8.5 ps (-1.8 ps). Setup misses on four input lanes
of ``u_dist23``, the worst ``eq_data[157]`` into ``blk_data[17]``, the path
that sign-off reads at -10.3 ps. The skew stage left 59 input paths short
of the 53 ps that flat timing's reference needs.

The project's other checks on the final netlists at 710d994 pass:
``make check-targets`` (SLVT 4.7% of the top's cells, 13 top chains of 251
to 252 flops, channels), ``capture-enable`` (SE is 0 at all 3,266 scan
flops), ``reset-sim`` (four runs) and ``scan-sim`` (every start), and
``make views`` writes and checks the hand-off views (clk to
``fec_data[0]`` 684.4 ps at SS, 516.8 ps at TT, 421.8 ps at FF).

.. image:: img/top_route18_final.png
   :width: 600
   :alt: final top of run top-route-18, cells coloured by unit

The final database, drawn by ``flow/report/dump_boxes.py`` and
``flow/report/layout_image.py``.
