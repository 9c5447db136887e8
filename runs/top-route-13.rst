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
