Integration notes
=================

INLAY-EEC is delivered as one hard block, ``eec_top``, that contains eight
placements of the hardened tile ``eec_tile``. You integrate ``eec_top`` once for
each of the four PAM4 tributaries. This page lists what the chip level must
provide and what it gets. Ports and registers are described in the interface
description, and the function in the specification.

Views
-----

``make views`` collects the views of both levels into ``build/views/eec_tile/``
and ``build/views/eec_top/`` from the final databases, and checks them. It reads
the levels' final files and never rebuilds them, so run ``make finish-tile
views-tile finish-top`` first. Run it without ``-j``, because each Liberty
corner is written in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1

   * - view
     - top file
     - tile file
   * - layout
     - ``eec_top.gds``
     - ``eec_tile.gds``
   * - abstract
     - ``eec_top.lef``, signal pins on M4 and M5 at the die edge, VDD and VSS
       on the M9 straps, every routing layer obstructed
     - ``eec_tile.lef``, the L on M1 to M6, VDD and VSS on M6
   * - timing
     - ``eec_top_{SS,TT,FF}.lib``, functional mode, the tiles timed by their
       own view of the same corner
     - ``eec_tile_{SS,TT,FF}.lib``
   * - netlist
     - ``eec_top.v``
     - ``eec_tile.v``
   * - parasitics
     - ``eec_top_{SS,TT,FF}.spef``, the top's own nets
     - ``eec_tile_{SS,TT,FF}.spef``
   * - constraints
     - ``eec_top.{func,shift,capture}.sdc``
     - ``eec_tile.{func,shift,capture}.sdc``

Each Liberty view is written with only its own corner loaded, since with
several corners loaded the fast view takes the slow clock-to-output and hides
hold at the next level. The views' constraints give the clock ports no driving
cell, because ``write_timing_model`` would add its delay to every arc. The
check that ``make views`` runs fails on a missing or empty file, a LEF whose
size differs from the die or that lacks a pin of the netlist, a Liberty cell
without a pin of a port, and a clock-to-output that does not fall from SS to
TT to FF.

The constraints source the sign-off tool's ``sdc.tcl`` for
``at_mean_arrival``, which gives each port budget against the layout's mean
clock arrival. A chip flow without that tool must replace the reference pins
with registers of its choosing.

The top's Liberty carries the block's own clock tree in its arcs. Input hold
arcs are large and positive (``eq_data[0]`` needs 321 ps at SS and 253 ps at
FF on the final database of run ``top-route-13``), and the clock's minimum
and maximum tree paths are 473 and 608 ps at SS and 303 and 404 ps at FF.
Balance
the chip's clock to ``clk`` against these, as the port budgets in the
interface description assume.

Clocks and resets
-----------------

``clk`` must reach the middle of the south edge, where the block's own H-tree
starts. ``pclk`` is asynchronous to ``clk``, and no phase relation is assumed.
Both resets are synchronous to their own clock and may be of any width. You may
assert either alone, and the interface description states what each does.

Test
----

The chip's clock controller gives the shift and capture pulses on ``clk`` and
changes ``test_mode`` and ``scan_en`` only while ``clk`` is stopped. Scan data
for tile k's chains moves on every eighth pulse, one pulse after tile k-1's, so
drive ``scan_in`` and strobe ``scan_out`` of those chains against the
generated clock ``scan_clk_tile<k>`` of the shift constraints. ``scan_phase``
tells you where the phase counter stands.

Clock constraints
~~~~~~~~~~~~~~~~~

The top's constraints are in ``flow/sdc/eec_top.{func,shift,capture}.sdc``,
with the uncertainty and derates of ``eec_top.common.sdc`` in every mode; the
functional mode's port budgets and crossings are in ``eec_top.func_ports.sdc``,
which it sources. The hand-off SDC of each mode (``make views``) has these
files written in. The table lists each clock, case analysis and exception with
its reason.

.. list-table::
   :header-rows: 1

   * - mode
     - constraint
     - reason
   * - all
     - ``clk``, 888.8 ps, on the port ``clk``
     - the datapath clock at 1.125 GHz
   * - func
     - ``pclk``, 5.0 ns, on the port ``pclk``
     - the APB clock, asynchronous to ``clk``
   * - func
     - ``test_mode`` and ``scan_en`` at 0
     - the functional mode
   * - func
     - ``set_max_delay 888.8 -ignore_clock_latency`` between ``pclk`` and
       ``clk`` both ways, and no hold check between them
     - the crossings are toggles through two-flop synchronizers with held
       data, which one ``clk`` period bounds, and the clocks have no phase
       relation
   * - func, capture
     - no setup check from ``scan_in`` or to ``scan_out``
     - the chains move data only in shift, where the phase clocks time them;
       hold stays checked
   * - shift
     - ``scan_clk_tile``\ k on the stagger gate of tile k in its pocket
       (``u_dist01``, ``u_dist23``, ``u_dist45`` or ``u_dist67``,
       ``u_stagger_gate_even`` or ``_odd``, pin ``GCLK``), from ``clk`` with
       edges 2k+1, 2k+2 and 2k+17
     - tile k's gate opens only in phase k of the counter, so the tile sees one
       ``clk`` pulse in eight, k periods after phase 0, on a period of
       7,110.4 ps
   * - shift
     - ``scan_clk_top`` on ``u_top_clock_gate/u_icg/GCLK``, from ``clk`` with
       edges 1, 2 and 17
     - the top's gate opens in phase 0 with tile 0's
   * - shift
     - ``test_mode`` and ``scan_en`` at 1
     - both change only while ``clk`` is stopped
   * - shift, capture
     - ``psel`` and ``penable`` at 0, ``presetn`` at 1, ``pclk`` at 0
     - the tester holds the APB control, and the APB clock mux passes the
       top's gated ``clk`` in both test modes, so ``pclk`` starts no path
   * - shift, capture
     - ``set_max_delay 2000`` to ``prdata``, ``pready`` and ``pslverr``
     - these outputs carry no function in the test modes and are strobed
       2.0 ns after the ``clk`` pulse, more than a period
   * - capture
     - ``test_mode`` at 1, ``scan_en`` at 0
     - the capture mode
   * - capture
     - no path from a register to any ``SI`` pin
     - with ``scan_en`` at 0 every scan flop of the top samples ``D``, which
       ``make capture-enable`` checks pin by pin

Power
-----

The supplies are VDD and VSS at 0.63 V (SS sign-off), fed from bump pads on
M9 on a 50 um pitch in a checkerboard over the whole block. M8 and M9 carry
power only. The static drop limit of 3% at 1.25 times the peak power is shared
out between the levels, because their drops add: 2.08% for the top's grid and
0.32% for a tile's own grid, at the measured power (2.4% in all). A chip-level
grid above M9 must stay within its own share of the chip's budget on top of
these.

One grid serves both modes. The peak power of the functional mode comes from
the bench's sustained workload at its highest input noise, and that of the
shift mode from the scan shift simulation with random fill, with the tiles'
power taken from their own runs of the same workload.

.. list-table::
   :header-rows: 1

   * - level and mode
     - power
     - VDD drop
     - VSS drop
     - run
   * - tile, functional
     - 23.73 mW
     - 0.246%
     - 0.247%
     - tile-route-4
   * - tile, shift
     - 4.73 mW
     - 0.034%
     - 0.034%
     - tile-route-4
   * - top, functional
     - 206.88 mW in all
     - 1.35%
     - 1.04%
     - top-route-18
   * - top, shift
     - 42.41 mW in all
     - 0.38%
     - 0.55%
     - top-route-18

The functional mode sets the worst drop at both levels.

Not signed off
--------------

The tile is signed off (run ``tile-route-4``). The top is not: its run of
record, ``top-route-18`` on that tile, gives ``SIGNOFF OPEN``, and
``signoff/pending`` lists each open check with its figure. On its final
database hold is met in every mode and corner; setup misses by 10.3 ps at SS
in func and 10.1 ps in capture on one input path (``eq_data[157]`` into
``u_dist23``); 9 port registers at SS and 48 at FF lie up to 44.7 and 47.2
ps from the mean arrival, against 44.4 ps; six inputs of long-wire buffers
on nets from tiles 1 and 3 miss the slew limit at SS; and the route leaves
4 markers, which sign-off reads as 1 LVS short, with DRC passing. Flat
timing of both netlists reads hold met in every mode and setup -26.2 ps at
SS in func on input lanes of ``u_dist23``. ``make views`` wrote and checked
the views of both levels from the final databases of ``tile-route-4`` and
``top-route-18``.
