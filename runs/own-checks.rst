Own checks and their failing runs
=================================

Each check that the project writes was run once on a bad input and failed.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result on the design
     - bad input and result
   * - ``check_tile_depth.py`` (``make check-depth``)
     - tile latency at most 16 cycles, event-metric window under 2,000 bits
     - 15 registers from ``blk_data`` to ``dec_data``, so 14 cycles; window
       881 flops (459, 265, 107 and 50 in T10 to T13, decisions included)
     - the synthesized netlist of run ``synth-np4`` with the ``dec_data[0]``
       register deleted: ``depth: FAIL some dec_data bits are not reached from
       blk_data``, exit 1; with limits of 13 cycles and 800 bits on the real
       netlist, both limits failed
   * - ``check_tile_floorplan.py`` (``make check-tile``)
     - L outline and notch, utilization over the L, pin sides, layers, SLVT
       share, LVT flops and gates, chains
     - run ``tile-place-1``, every check passed
     - a spoiled copy of the placed tile, five misses (see tile-place-1)
   * - ``ci_check.tcl`` (``make ci-tile``)
     - no unconstrained endpoint, no constraint that matches nothing, legal
       placement, every supply connected
     - run ``tile-place-1``, passed in func, capture and the flow's mode
     - the same spoiled copy with a spoiled SDC: ``check_setup``, DPL-0033,
       an unconnected supply pin and PSM-0069
   * - ``check_top_floorplan.py`` (``make check-top``)
     - tile orientations, pockets, channels, stagger gates beside the tiles,
       pin sides, layers, bump checkerboard
     - run ``top-route-1`` (placed top with its chains), 282 checks passed
     - a spoiled copy of the placed top (one SI moved to another chain's port,
       ``u_tile5`` turned to MX, signals allowed to M8): 11 of 282 checks
       failed, among them ``chain from scan_in[130] ends at None, after 149
       flops`` and ``456 scan flops are on no chain``
   * - ``eec_scan_tb.sv`` with ``scan_chains.py`` (``make scan-sim``)
     - every one of the 140 chains traced in the netlists and flushed port to
       port by the test sequence: length as stitched and at most 320, a
       random pattern and its complement unchanged, tile k clocked on pulses
       8i+k+1 and the top on phase 0, ``scan_phase`` at phase 0 before and
       after each load, every stagger gate pulsed in capture, the same
       captured data from zero, one and random starts (Verilator)
     - PASS from all three starts on the final tile and the routed top of
       run ``top-route-4`` (commit 55801e0): 140 chains, tile chains 259 to
       260 flops, the top's 302 to 303; 484 s. Earlier PASS
       from all three starts on the routed tile after its first hold round
       and the top after its tree (run ``top-route-3``, with the mirrored
       tiles moved): 140 chains, tile chains 259 to 260 flops, the top's 302
       to 303, so a load is 8 x 303 pulses; 675 s. Earlier PASS on the tile
       after global route and the top of ``top-route-1``, 696 s
     - the top before stitching (``chain 128: 0 scan loads``, FAIL with 14
       errors); one SI of the tile cut (``chain 4: stops after 136 flops``);
       tile 0's stagger gate with its test enable on ``scan_en``, the fault of
       review row R3 (``u_tile0/clk got 1 pulses, expected 0``, FAIL with
       350,146 errors); one scan flop's SE tied low (``chain 4: measured 3
       flops, the netlist stitches 259``); a toggling non-scan flop into a
       scan flop (``the captured data differs between starts``)
   * - ``eec_reset_tb.sv`` (``make reset-sim``)
     - no control output or control register X or Z after each reset alone
       and both together, in mid-traffic, with an access in the first cycle
       after each reset (Icarus, from X)
     - FAIL in two of four runs (``order=both``, and both resets with
       ``rst_n`` inside ``presetn``), from the check of the first access
       after a reset that ``rst_n`` took part in; no item judged unknown, 707
       words delivered in the last run, on the frozen RTL
     - a run-time copy of ``eec_adapt.sv`` without the ``word_index`` reset:
       both affected runs failed with 14 unknown items each, exit 2. After
       the change to ``eec_regs`` (commit 93cd081) all four runs pass,
       with a staggered-reset step added; the unchanged ``eec_regs`` then
       fails that step, and so do run-time copies without the keep of the
       request (14 and 12 failures) or without its re-raise (6 and 7)
   * - ``flat_sta.tcl`` (``make flat-sta``)
     - setup and hold of the whole hierarchy, func, shift and capture at SS
       and FF, no unconstrained endpoint
     - on the routed netlists and SPEF of the final tile and the top of run
       ``top-route-4`` (commit 55801e0), every session failed (table at the
       end); earlier, on tree-stage databases with estimated parasitics, too
     - a tile SPEF cut off at 15 MB: the parasitics join and ``read_spef``
       failed, and the session and the summary failed
   * - ``capture_enable.tcl`` (``make capture-enable``, and in CI on the
       placed top)
     - the value that the capture mode's case analysis gives the SE pin of
       every flop whose SI pin the capture constraints' false path names is
       0, so that each flop samples D at every capture pulse
     - PASS on the final top of run ``top-route-4`` (3,630 scan flops) and
       the placed top of run ``top-route-5`` (3,864), commit d78cb92
     - the capture constraints with ``scan_en`` held at 1 (3,630 flops with
       SE at 1) or left free (SE unknown), and the final top with one SE pin
       moved to ``rst_n`` (1 flop with SE unknown): each FAIL, exit 1
   * - ``check_targets.py`` (``make check-targets``)
     - tile latency, event window, tile utilization 58% within 2 points,
       channels, SLVT at each level, chains at each level
     - PASS on the final tile (run ``tile-route-2`` after its second hold
       round) and the top after its tree (run ``top-route-3``): utilization
       57.7% of the L (6,021.4 of 10,432.0 um2), SLVT 0.2% of the tile's
       cells and 0.7% of the top's, channels 9.72 to 10.00 um, chains of 260
       and 303 flops at most, latency 14 cycles, window 881 bits. PASS again
       on the final tile and the routed top of run ``top-route-4`` (commit
       55801e0): SLVT 1.2% of the top's 22,253 cells, channels 9.72 to 10.00
       um, 12 top chains of 302 to 303 flops with none broken
     - a missing depth netlist, a tile copy with 19,605 cells swapped to SLVT
       and one SI pin cut, and a top copy with ``u_tile1`` moved 5 um: 7
       misses, each under its key, then FAIL

The window figure counts every selector register of stages T10 to T13, the
decisions that travel beside the metrics included, so it bounds the window
from above.

Targets on the routed tile
--------------------------

``make check-targets`` on the routed tile of run ``tile-route-2`` before its
hold ECO (``TARGETS_TILE_DB=build/tile_probe/6_final.odb``) and the top's
tree-stage database passed every target: utilization 57.4% of the L
(5,986.2 of 10,432.0 um2), SLVT 0.2% of the tile's cells and 1.0% of the
top's, tile chains of 259 to 260 flops, top chains of 302 to 303, channels
9.61 to 10.00 um, latency 14 cycles and window 881 bits. Its first run on
these databases reported four of the top's chains broken (chains of 25 to 303
flops, 776 scan flops on no chain), because the tracer followed at most eight
repeaters and hold repair had put more on some scan paths. The scan shift
simulation traced and flushed the same chains. The tracer now follows up to
64 repeaters.

The parasitics join of ``make flat-sta`` stopped on its first use with the
routed tile's extracted SPEF, which is in ns, pF and ohm, while the top's
estimated SPEF is in ps, fF and kohm (``join_spef: FAIL the units differ``).
It now scales the tile's values to the top's units.

Flat timing and scan with the routed tile
-----------------------------------------

``make flat-sta`` ran with the routed tile of run ``tile-route-2`` before its
hold ECO (netlist and extracted SPEF from ``build/tile_probe``) and the top's
tree-stage netlist with estimated parasitics. Figures in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS
     - top to tile
     - tile to top
     - inside a tile
     - inside the top
   * - func SS
     - -574.9
     - -36.4
     - -21.1
     - -36.4
     - +11.4
     - -17.2
   * - func FF
     - -217.7
     - -95.2
     - -59.5
     - -95.2
     - -5.0
     - -89.5
   * - shift SS
     - -13.5
     - -640.9
     - -21.1
     - +37.1
     - +11.4
     - -640.9
   * - shift FF
     - +144.0
     - -396.6
     - -58.4
     - -17.1
     - -5.0
     - -396.6
   * - capture SS
     - -442.6
     - -568.9
     - -21.1
     - -36.4
     - +11.4
     - -568.9
   * - capture FF
     - +91.9
     - -349.1
     - -59.5
     - -95.2
     - -5.0
     - -349.1

Every session had no unconstrained endpoint and no driver with loads left
without parasitics, and every session failed. Hold inside the routed tile
reads -5.0 ps at FF flat in every mode, against -5.5 ps in the tile's own
extracted timing, so the tile's hold ECO is what it needs there. The misses
across the boundary and inside the top stay as they were on the tree-stage
databases, since the top is the same.

``make scan-sim`` on the same routed tile netlist and the top's tree-stage
netlist passed from all three starts in 650 s: 140 chains traced and measured
(longest 303 flops), loads of 2,424 pulses, every flush and pulse count as
expected.

Targets on the tree-stage databases
-----------------------------------

``make check-targets`` on the tile's and the top's ``5_cts.odb`` of runs
``tile-route-2`` and ``top-route-1``, with latency and window from the tile's
synthesized netlist:

.. list-table::
   :header-rows: 1

   * - key
     - measured
     - limit
   * - ``tile_latency``
     - 14 cycles
     - at most 16
   * - ``event_window``
     - 881 bits
     - under 2,000
   * - ``tile_utilization``
     - 57.3% (5,976.1 of 10,432.0 um2)
     - 58% within 2 points
   * - ``slvt_tile``
     - 0.1% (44 of 45,567 cells)
     - at most 25%
   * - ``tile_chains``
     - 16 chains of 259 to 260 flops
     - at most 320
   * - ``channels``
     - 9.61 to 10.00 um
     - at most 10 um
   * - ``slvt_top``
     - 1.0% (233 of 23,260 cells)
     - at most 25%
   * - ``top_chains``
     - 12 chains of 302 to 303 flops
     - at most 320

The 2-point band on utilization allows for snapping the outline to whole rows
and sites. On the placed tile, before the tree, it read 55.0% and missed.

Flat timing on the tree-stage databases
---------------------------------------

``make flat-sta`` on netlists and placement-estimated parasitics written from
the tile's and the top's ``5_cts.odb`` (``make flat-estimate``). Figures in ps,
worst setup and hold, and hold by where the path runs:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS
     - hold WNS / TNS
     - top to tile
     - tile to top
     - inside a tile
     - inside the top
   * - func SS
     - -103.7 / -3,264.7
     - -41.4 / -3,166.2
     - -41.4
     - -31.6
     - +7.4
     - -17.2
   * - func FF
     - +75.8 / 0
     - -89.5 / -60,630.3
     - -80.7
     - -84.0
     - -18.1
     - -89.5
   * - shift SS
     - -13.5 / -13.5
     - -640.9 / -66,717.2
     - -41.4
     - +45.3
     - +7.4
     - -640.9
   * - shift FF
     - +144.0 / 0
     - -396.6 / -90,579.7
     - -78.2
     - -6.1
     - -18.1
     - -396.6
   * - capture SS
     - -442.6 / -30,283.0
     - -568.9 / -42,183.9
     - -41.4
     - -31.6
     - +7.4
     - -568.9
   * - capture FF
     - +75.1 / 0
     - -349.1 / -83,387.8
     - -80.7
     - -84.0
     - -18.1
     - -349.1

Every session had no unconstrained endpoint. What the failing paths show:

* Hold inside the tiles at FF is -18.1 ps flat, against +3.4 ps in the
  tile's own run at the same stage. The stagger gate that drives each tile's
  ``clk`` is an ICGx1 with 217 to 231 ps of slew at its input and 81 to 87 ps
  at the tile pin, while the tile's constraints assume a BUFx8 driving it.
* Hold across the boundary at FF is -80 to -84 ps (``u_dist23/blk_data[247]``
  into ``u_tile3``, and ``u_tile1/u_error/vote[11]`` into
  ``u_dist01/vote_sum[13]``), where the top's own run against the tile's
  budget views read +3.9 ps.
* Shift hold at SS is -640.9 ps from ``paddr[5]`` to ``u_regs/held_index[3]``:
  the input delay counts from ``clk``'s mean arrival, but the capture is on
  ``scan_clk_top``, about 600 ps later through the top's tree. The top's shift
  constraints need mending.
* Capture misses setup by 442.6 ps from ``u_regs/held_index[0]`` to
  ``u_adapt/live_t[18]``, and hold by 568.9 ps on a scan path into
  ``u_regs/coef_t_value[11]/SI``, which is still timed in capture.

The shift and capture constraints were then mended at commit 58ded9c. In
shift, the equalizer, FEC and APB data ports count from ``scan_clk_top``,
whose registers they reach, and ``rst_n`` and ``scan_phase`` stay on ``clk``.
Capture drops register-to-SI paths, since ``scan_en`` held at 0 puts all
3,660 scan enables of the top at 0 (read in ``sta`` with the capture
constraints). The same files gave, with the tile netlist of the routed tile
before its hold ECO (``build/tile_probe``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - before: setup WNS / TNS, hold WNS / TNS
     - after
   * - shift SS
     - -13.5 / -13.5, -640.9 / -65,441.6
     - +23.6 / 0, -568.9 / -38,871.7
   * - shift FF
     - +144.0 / 0, -396.6 / -81,050.0
     - +154.1 / 0, -349.1 / -39,458.9
   * - capture SS
     - -442.6 / -28,958.3, -568.9 / -40,148.1
     - -442.6 / -28,958.3, -551.6 / -35,211.2
   * - capture FF
     - +91.9 / 0, -349.1 / -60,469.4
     - +91.9 / 0, -330.2 / -54,152.4

What is left in the test modes comes from the top's clock tree: in capture
at SS, ``u_regs/held_index[0]`` is clocked at 1,363.6 ps and
``u_adapt/live_t[18]`` at 647.3 ps, because 37 delay buffers that the tree
builder put before the APB clock mux's test input (about 630 ps) follow the
``clk_top`` leaf. The capture setup miss, the shift hold misses on chain
paths into the APB registers and the capture hold misses on ``paddr``,
``pwdata`` and ``pwrite`` are real paths of those modes and stay as misses.
The fix belongs to the top's tree, which must end the APB branch's test path
at the arrival of the rest of ``clk_top``.

Flat timing with the final tile
-------------------------------

``make flat-sta`` ran on the final tile (run ``tile-route-2`` after its second
hold round, extracted) and the top of run ``top-route-3`` after its global
route, with the top's parasitics estimated from placement (``make
flat-estimate``), at commit 73ebad4. Every session failed, with no
unconstrained endpoint (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS
     - hold WNS / TNS
     - top to tile
     - tile to top
     - inside a tile
     - inside the top
   * - func SS
     - -503.6 / -930.5
     - -79.5 / -29,487.6
     - -69.1
     - -56.5
     - +20.6
     - -79.5
   * - func FF
     - -183.7 / -183.7
     - -98.6 / -49,358.6
     - -71.1
     - -98.6
     - +4.7
     - -87.8
   * - shift SS
     - +22.5 / 0
     - -685.5 / -47,001.5
     - -11.9
     - +27.4
     - +20.6
     - -685.5
   * - shift FF
     - +152.7 / 0
     - -437.3 / -41,935.0
     - -52.2
     - +15.0
     - +4.7
     - -437.3
   * - capture SS
     - -446.4 / -38,464.7
     - -664.7 / -70,136.0
     - -67.8
     - -56.5
     - +20.6
     - -664.7
   * - capture FF
     - +110.5 / 0
     - -426.6 / -71,116.0
     - -70.2
     - -98.6
     - +4.7
     - -426.6

Hold inside the tiles now holds at both corners in every mode (+4.7 ps at
FF, against -5.0 ps before the hold rounds). The worst func setup is the
chain head ``scan_in[134]`` into ``u_regs/prdata[23]/SI``: the functional
constraints keep the crossing bound on chains that end at an APB register,
while ``scan_en`` at 0 puts SE low there, so no data moves on that path in
this mode; that exception is the next change to weigh. Hold across the
boundary at FF misses by 52 to 99 ps (``u_tile2/u_error/vote[6]`` into
``u_dist23/vote_sum[8]``, ``scan_in[50]`` into a tile's chain), and the
test modes keep the top tree's late APB branch (-685.5 ps in shift at SS,
into ``u_regs/coef_t_value[19]/SI``). The top is not routed, so these are
estimates.

Findings of the reset simulation
--------------------------------

The simulation showed a fault against the interface description: when
``rst_n`` falls while ``presetn`` is asserted, ``STATUS.core_reset`` never
rises, and a ``COEF_C`` read set up in the first ``pclk`` cycle after
``presetn`` rises completes after 8 cycles without ``pslverr``. The data
returned is the reset value, so nothing stale leaks. The testbench now checks
that this first access ends with ``pslverr`` whenever ``rst_n`` took part, and
it fails in both runs where the resets overlap::

   reset-sim: [order=both,core_cycles=20,apb_cycles=4] access in the first pclk cycle after it: 0x000000ff, pslverr 0
   reset-sim: [order=both,core_cycles=20,apb_cycles=4] FAIL both: a COEF_C read in the first pclk cycle after rst_n completed without pslverr at 86.370 ns

The cause is in ``eec_regs``: the ``clk`` side clears its request once it
sees ``apb_hold``, which ``presetn`` sets, while the APB side's synchronizer
of that request is held in reset by ``presetn``, so the request can be gone
before the APB side samples it. A trial fix kept the request until the APB
side's reset episode had crossed back, and let the request's synchronizer
sample through ``presetn`` after its first cycle. It passed this simulation,
the bench (15 of 15) and the mutants (26 of 30, 18 of 20 in control logic),
but its reset simulation only passed after the ``core`` order was changed to
give both resets once before the test, since an APB domain brought up alone
then takes in the unknown request of a ``clk`` domain that was never reset.
That change would have dropped a case that the check covers, so the fix was
not applied. The fault is open.

The simulation is RTL in Icarus, which takes an unknown ``if`` condition as
false, so an X on a condition can be hidden. The list of judged flops is
written from the specification, so a control register added later must be
added to it.

Limits of the scan shift simulation
-----------------------------------

Verilator has no unknown value, so the simulation stands in for an X check by
exact reset values and by the same captured data from three starting states.
Two spoiled netlists passed that comparison (a non-scan flop clocked in shift,
and a toggling flop before it fed a scan flop directly). The captured data is
not compared with expected values, since no pattern model exists. Icarus took
about 17 minutes a run at full size, and Verilator compiles in 10 to 13
minutes and then runs in about 10 s a start.

Flat timing on the routed top
-----------------------------

``make flat-sta`` on the routed netlists and extracted parasitics of the
final tile (run ``tile-route-2``) and the top of run ``top-route-4``, at
commit 55801e0, six sessions side by side, each about 7 minutes. Every
session failed, with no unconstrained endpoint (ps)::

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  hold top>tile  tile>top  tile>tile  in tile  in top
   func     SS         -196.9    -4708.9     -69.0   -4528.0          -40.4      47.1       none     20.6   -69.0
   func     FF          106.3        0.0    -120.0  -12497.1          -24.0     -10.5       none      4.8  -120.0
   shift    SS          -55.2     -103.9     -45.1    -432.7           13.5      65.4       none     20.6   -45.1
   shift    FF          208.8        0.0    -104.6   -5467.7           -8.2      10.6       none      4.8  -104.6
   capture  SS         -196.9    -4708.9     -69.0   -4425.0          -40.4      47.1       none     20.6   -69.0
   capture  FF          107.3        0.0    -119.1  -11146.5          -23.1     -10.5       none      4.8  -119.1

Hold inside the tiles is met in every mode (+4.8 ps at FF). The test modes
no longer show the late APB branch of run ``top-route-3`` (-685.5 ps): the
worst hold in shift at FF is now on an equalizer lane into ``u_dist01``
(``eq_data[8]`` to ``blk_data[64]``, -104.6 ps). The functional setup miss is
the coefficient broadcast into ``u_dist45`` that the flow's own extracted
timing shows too (-196.9 ps). The top has had no hold round on its routed
wires, which the tile needed as well.

Flat timing on run top-route-12
-------------------------------

``make flat-sta`` on the final tile (run ``tile-route-3``) and the extracted
top of run ``top-route-12`` before its repair rounds
(``FLAT_TOP_NETLIST=build/eec_top12/5_3_extract.v`` and its SS and FF
parasitics), at commit cb51ef1, three sessions at a time, each 6 to 9
minutes. Shift at SS passed and the other five sessions failed, with no
unconstrained endpoint (ps)::

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  hold top>tile  tile>top  tile>tile  in tile  in top
   func     SS          -13.1      -13.1     -28.2    -822.5          -28.2      42.2       none     19.9   -20.3
   func     FF          162.8        0.0     -20.8   -1816.2          -20.8       7.1       none      4.9   -19.1
   shift    SS           26.9        0.0       9.9       0.0           37.8      75.6       none     19.9     9.9
   shift    FF          212.3        0.0     -23.3    -206.5            5.0      28.5       none      4.9   -23.3
   capture  SS          -15.6      -17.6     -28.2    -827.6          -28.2      42.2       none     19.9   -22.9
   capture  FF          163.1        0.0     -20.8   -1863.1          -20.8       7.1       none      4.9   -20.7

Against run ``top-route-4`` the functional setup miss went from -196.9 to
-13.1 ps and the worst hold from -120.0 to -28.2 ps. Hold inside the tiles is
met. The remaining misses are hold from the top into the tiles and inside the
top, which the repair rounds on the extracted wires are for; those rounds had
not finished on this run (the record of runs ``top-route-10`` to
``top-route-12``).

Own checks on the final databases
---------------------------------

On the final tile (run ``tile-route-3``) and the final database of run
``top-route-12`` without its shift round, at commit a2774e3:

* ``make scan-sim`` passed from all three starts: 141 chains (tile 259 to 260
  flops, top 251 to 252), 291 clock probes, five loads of 2,080 pulses, two
  capture pulses and the unload, with no error (30 minutes to compile, on two
  cores beside the sign-off run).
* ``make check-targets`` passed: tile utilization 57.7% of the L, SLVT 0.2%
  (tile) and 0.9% (top, 266 of 28,103 cells), channels 9.72 to 10.00 um,
  chains of 260 and 252 flops with none broken.
* ``make reset-sim`` passed all four runs on the RTL of 47e827f (commit
  3220dd0).
* ``make flat-sta`` failed in five of six sessions (ps)::

   mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  hold top>tile  tile>top  tile>tile  in tile  in top
   func     SS           -0.3       -0.3     -11.0     -31.2          -11.0      41.2       none     19.9    16.3
   func     FF          162.6        0.0     -13.9    -195.4          -13.9       9.9       none      4.9    -4.4
   shift    SS           60.6        0.0       9.6       0.0           37.9      75.2       none     19.9     9.6
   shift    FF          212.4        0.0     -23.3    -191.5            6.9      28.3       none      4.9   -23.3
   capture  SS            0.7        0.0     -11.0     -31.2          -11.0      41.2       none     19.9     9.6
   capture  FF          162.6        0.0     -20.8    -258.5          -13.9       9.9       none      4.9   -20.8

Against the extracted top before the rounds, the worst functional setup went
from -13.1 to -0.3 ps and the worst hold from -28.2 to -13.9 ps. The hold
misses from the top into the tiles are the second coefficient bank's
registers in ``u_dist45`` into tile 5 (``coef_thresh``, ``coef_energy``),
which the top's own timing meets through the tile's Liberty view. The misses
inside the top in shift and capture start at the APB registers (``u_regs``
into ``u_perf`` and into its own scan inputs), which the APB clock mux puts on
the top's ``clk`` only in the test modes. The shift round repairs shift, and
did not run on this database. No round times capture.
