RTL freeze
==========

The RTL is frozen at commit 2039f51. It is the RTL of the tile's run
``tile-route-2`` and of the top's run ``top-route-1``. The last change before the freeze duplicated the whitening
coefficient register for each group of seven positions, because every failing
endpoint of run ``tile-route-1`` started at that one register.

From now on an RTL change needs a reason from a sign-off report, a review case
or a failing test, and the run or test is named in its commit.

The figures below come from the synthesis and floorplan stages of those runs
(``make synth-tile floorplan-tile synth-top floorplan-top``) on the frozen RTL.

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis
     - flops
     - clock gates
     - cell area after synthesis
     - cell area after the scan swap
   * - ``eec_tile``
     - 45,116
     - 4,156
     - 20
     - 5,509.3 um2
     - 5,812.3 um2
   * - ``eec_top``, own logic
     - 13,490
     - 3,640
     - 30
     - 1,905.5 um2
     -
   * - whole block, eight tiles and the top
     - 374,418
     - 36,888
     - 190
     - 45,979.9 um2
     -

Tile outline
------------

The L is sized from the cell area after the scan swap, plus 4% for the clock
tree, hold buffers and repair (routing added 3.8% in run ``tile-route-1``), at
58% utilization, in a 1.7:1 box with the notch one sixth of the box, snapped to
whole rows and sites:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bounding box
     - 145.800 x 85.860 um
   * - notch at the south-east corner
     - 48.600 x 42.930 um
   * - area of the L
     - 10,432.0 um2
   * - planned utilization of the L
     - 57.9%

Die
---

Eight tiles in two rows of four, with channels of at most 10 um, 5 um margins
on the west and east sides, a 10 um south margin and the 10 um north strip,
give a die of 622.674 x 201.748 um (125,623 um2). The channels come out at
9.828, 9.612 and 9.828 um between the columns and 9.996 um between the rows,
on whole rows and sites. The south margin was 5 um in the plan. It carries the
south tiles' input lanes and the coefficient broadcast between the west and
east pockets, and at 5 um the top's global route overflowed there (see
``top-route-1``).

Changes after the freeze
------------------------

``eec_distribute``, for run ``top-route-4``. Reason: the setup report of run
``top-route-3`` after its repaired global route, whose twelve worst paths all
start at the ``eq_valid`` port. Eight of them end at the pockets' lane and
coefficient clock gates (-119.1 ps at ``u_dist67/u_lane_gate``, -113.8 ps at
``u_dist67/u_coef_gate``), whose clocks arrive at 395.6 ps at SS, against the
679.7 ps mean arrival from which the port budget counts. The change:

* the lane registers take a word at every edge and have no clock gate; the
  tiles read them only with ``blk_valid``, as before;
* the coefficient gate's enable is ``epoch_start`` and the pocket's reset
  register, without ``eq_valid``; the registers then load at every edge while
  the first word of an epoch is awaited and hold the set offered at the edge
  that accepts it, which ``coef_load`` still marks.

The top's own logic went from 30 clock gates to 26, and from 13,490 to 13,327
cells after synthesis (1,905.5 to 1,888.2 um2). The top's bench passed (15 of
15) and its coverage check, on this RTL, before the run.

``eec_adapt``, for run ``top-route-5``. Reason: the extracted setup report of
run ``top-route-4`` (``flow/top/finish.tcl``), whose twenty worst paths, from
-196.9 ps at SS into ``u_dist45/coef_thresh[87]`` to -77.6 ps, all start at
``u_adapt/next_epoch[1]`` or ``u_adapt/next_epoch_odd``. The offered set was
decoded from those two registers by 252 multiplexers, whose select net alone
took 381 ps (an ``AND2`` into three buffers and a ``NAND2x1`` at a 388.6 ps
slew) before the 450 ps of wire to the east pockets. The change:

* the offered set is a register, so the pockets' coefficient registers load
  it straight from a flop;
* the pockets load the offer only while ``epoch_start`` is high, from the
  advance of the epoch count until the epoch's first word, so while the
  epoch's last word is awaited the register already takes the next epoch's
  set, and the offer follows from registers alone;
* the register has a clock gate of its own, whose enable comes from registers
  alone (the first reset register, the word count at the epoch's last word,
  and the derivation stage that writes a slot);
* the top has 13 scan chains in place of 12, since its 3,864 scan flops would
  otherwise make chains of 322.

A first version took the advance from ``eq_valid`` in the same cycle, and the
first start of run ``top-route-5`` (commit 419cb90) missed setup from that port
into the offer by 43.7 ps at SS after the clock tree (-6,483.1 ps in all). The
top's bench passed (15 of 15) on each version before its run.

``eec_regs``, not yet through the flow. Reason: the four-state reset
simulation (``make reset-sim``), which failed in 2 of its 4 runs. With
``rst_n`` asserted and released inside ``presetn``, the clk side cleared its
reset request as soon as it saw ``apb_hold``, which ``presetn`` sets, while
``presetn`` held the APB side's synchronizer of that request in reset, so
``STATUS.core_reset`` never rose and a ``COEF_C`` read in the first pclk
cycle after ``presetn`` completed without ``pslverr``. The change:

* the APB side's acknowledge (``core_reset_episode``) crosses back to the clk
  side through a new ``eec_sync``, and the clk side keeps its request until
  it has seen that acknowledge as well as ``apb_hold``;
* a flag set by ``rst_n`` and cleared at the release of the clk end raises
  the request again if ``presetn`` clears the acknowledge in that time;
* the APB side's synchronizer of the request is cleared in the first cycle of
  ``presetn`` only and samples through the rest, so that a ``rst_n`` inside a
  ``presetn`` of three or more cycles shows in ``STATUS`` at once.

The reset simulation passes in all four runs and gained a staggered-reset
step in its two runs that start both resets. The bench gained a directed case
with ``rst_n`` inside ``presetn`` at eight settings, down to a single cycle of
each, in its ``reset_apb`` run. ``u_regs`` went from 718 to 731 cells, the
top from 14,222 to 14,168 cells after synthesis. The top's bench passed (15 of
15) with 28 of 30 mutants caught, 18 of 20 in control logic, before the
change was committed. The routed top of run ``top-route-5`` predates it.

``eec_adapt``, commit d13b85f. Reason: the ``rtl`` check of the sign-off of
run ``top-route-5``, which stopped with an error. Bits 191:182 of every
coefficient set hold Qtrunc of the single-symbol pattern, which has no square
term and no neighbour term and is 32 for every C. Synthesis tied the
registers of that field off in both slots and in the registered offer, so the
check, which starts the RTL's registers at random values, saw each pocket's
``coef_energy[15]`` load a different bit from the RTL than from the netlist;
a ``[[retimed]]`` entry cannot serve a constant, since nothing behind it ever
changes. The change holds the other 242 bits of a set in the slots and the
offer and wires the fixed field from the reset set's constant, and the
``[[retimed]]`` entries are removed. The function is unchanged: the top's
bench passed (11 of 11 runs) on the change, after a first version of it that
left one slot's read-back at the narrower width failed every run. Synthesis
gives 14,122 cells (14,168 before) and the same 3,878 flops, since it had
already tied the field's registers off.

``eec_adapt``, ``eec_distribute`` and ``eec_top``, commit 47e827f. Reason:
the top's global route, which left overflow after 50 extra iterations in run
``top-route-9``, because the south margin between the south pockets held 427
nets against 442 tracks, 289 of them the coefficient offer (the record of
runs ``top-route-10`` to ``top-route-12``, and the specification's Lane
budget). The adaptation now offers C, T and C * C (47 bits), and each pocket
registers them and, one edge later in a second bank, the rest of the set that
it derives from them, so that the tile pins are still driven from registers.
The set at every tile pin at every edge where a tile takes it is unchanged
(41,168 samples compared before and after, and an exhaustive comparison of the
derivation with the old set). The bench passed 16 of 16 items, and coverage
and mutants passed with one new survivor (93, the second bank's enable
inverted, which loads the bank one edge later, still before the first tile
copy takes it). Synthesis gives 15,830 cells and 3,280 flops (14,122 and
3,878 before), and the top's global route of run ``top-route-12`` ends with
no overflow.
