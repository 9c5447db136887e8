Run tile-route-4: the tile on the RTL of the threshold-vote repair
==================================================================

The slicer thresholds ran away from their clusters. Each threshold vote took
``sgn(e[p])`` over the samples decided on either side of the threshold, and
that error does not depend on the threshold, so a cluster offset gave the
same vote sign in every epoch. Commit 8980a1b makes each vote take
``sgn(e[p] - (Tj - Tj0))``, with Tj0 the reset threshold. The tile's error
unit holds the three offsets Tj - Tj0, loaded from ``coef_slice`` one edge
after its copy of the levels, and compares the registered error with each.
The top's adaptation sums the votes and steps by their sign as before, so
its RTL is unchanged. The build folder was empty, so make built the tile
from synthesis.

The bench's new checks
----------------------

The ``adapt`` run sends 8,000 noiseless words at +2 and at -2 LSB from the
levels (``CTRL`` = 0x0010_1001), and 12,000 words of noise g[i] + 0.6 g[i-1]
at sigma 6 with every setting at reset. The same bench on the RTL of
e63ebc7, with the bench's own model of the votes as they were there, fails
each of them::

   before  T of -1, 31 and 63, 201118 of 896000 decisions wrong           (+2)
   before  T of -64, -32 and 0, 232002 of 896000 decisions wrong          (-2)
   before  T of -78, -45 and -13; over the last 6000 words 428350 of 672000 decisions wrong, 11409 by a plain slicer
   after   T of -30, 2 and 34, 0 of 896000 decisions wrong
   after   T of -34, -2 and 30, 0 of 896000 decisions wrong
   after   T of -32, 0 and 32; over the last 6000 words 3858 of 672000 decisions wrong, 11409 by a plain slicer

The reference model's two new tests (the votes of one block for three
threshold positions, and 2,000 words at each offset) fail on the model of
e63ebc7 with votes of (14, 8, 7, 6) and T of (-25, 7, 39).

Once the threshold votes no longer used the error's sign, mutant 21 of the
top's draw (a zero error counted as positive at position 20 of tile 0)
changed only the correlation vote and survived. The ``limits`` run now sends
equal errors on both sides of a zero error at every position of every tile,
with C stepping by 0xFF, and catches it (commit 7467e9a).

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - synthesis of the tile
     - cells
     - flops
     - cell area (um2)
   * - RTL of e63ebc7
     - 45,116
     - 4,156
     - 5,509.3
   * - RTL of 8980a1b, comparisons as written
     - 46,228
     - 4,182
     - 5,621.3
   * - the same with one subtraction and a zero test per comparison
     - 46,411
     - 4,182
     - 5,663.9

The floorplan sized the box at 58% of the L to 147.258 x 86.4 um
(12,723 um2), over the outline of 12,520 um2 that the top's floorplan and
the outline goal are built around. That start was stopped after its global
route. Commit ca422eb caps the box at the outline::

   floorplan: cell area after scan swap          5926.2 um2
   floorplan: box at 1.7:1                    147.23 x  86.61 um
   floorplan: box snapped, capped             145.800 x 85.860 um
   floorplan: planned utilization of the L        59.1%
   floorplan: swapped utilization of the L        56.8%

The abstract is the same file from the floorplan, the placement and the
final database (box 145.8 x 85.86 um, 497 pins), and the top's floorplan
keeps its die of 622.566 x 201.748 um.

Placement to detailed route
---------------------------

The votes' new comparisons now hold the worst placed paths::

   place: slow setup WNS 26.2 ps, TNS 0.0 ps, hold WNS 30.7 ps
   place: worst slack 38.7 ps, 16 logic levels, u_error/error[114]$_DFF_P_ -> u_match/high_product[154]$_DFF_P_/D
   place: worst slack 45.3 ps, 18 logic levels, u_error/error[114]$_DFF_P_ -> u_error/vote[19]$_DFF_P_/D
   global_route: repaired slow setup WNS 15.5 ps, TNS 0.0 ps, hold WNS 10.2 ps, TNS 0.0 ps
   global_route: repaired fast setup WNS 303.7 ps, TNS 0.0 ps, hold WNS -0.6 ps, TNS -0.8 ps

The detailed route on twelve threads cleared every marker in its seventh
pass (18,060, 3,352, 2,628, 79, 8, 8, 0), and the hold ECO added 487
buffers and routed them with no marker.

The hold round and setup on the extraction
------------------------------------------

The extraction after the ECO read setup at -8.2 ps at SS, where the routed
guides had read +15.2 ps::

   u_select/g_finish[1].entry[47]$_DFF_P_/D   required 1037.08   arrival 1045.29   -8.21 (VIOLATED)
   u_error/vote[9]$_DFF_P_/D                  required 1066.35   arrival 1066.53   -0.17 (VIOLATED)

The worst path starts at ``u_select/full_energy[23]``, whose clock arrives
at 271.5 ps, and ends at a register whose clock arrives at 201.3 ps. The
round on the extracted wires repaired hold alone. Commit c49aa77 makes it
repair setup first, with no pin swap, gate cloning or buffer removal, so
that every routed net keeps the pins that its wires reach, and unroute the
nets of the new and resized cells::

   hold: extracted slow setup WNS -8.2 ps, TNS -8.4 ps, hold WNS 7.6 ps, TNS 0.0 ps
   hold: repaired slow setup WNS 7.6 ps, TNS 0.0 ps, hold WNS 7.6 ps, TNS 0.0 ps
   hold: repaired fast setup WNS 310.3 ps, TNS 0.0 ps, hold WNS 6.0 ps, TNS 0.0 ps
   hold: 3 new cells, 2 resized or moved, 13 nets unrouted

Its route took five passes (803, 185, 160, 5, 0 markers).

.. list-table::
   :header-rows: 1

   * - finished tile (own flow)
     - tile-route-3
     - tile-route-4
   * - SS setup WNS (ps)
     - +9.6
     - +6.8
   * - SS hold WNS (ps)
     - +8.6
     - +8.0
   * - FF hold WNS (ps)
     - +5.6
     - +5.5
   * - cells, cell area (um2)
     - 46,178, 6,021.2
     - 47,251, 6,143.3
   * - utilization of the L (10,432 um2)
     - 57.7%
     - 58.9%
   * - SLVT share of cells
     - 0.2%
     - 0.4%

The views were written one corner a session, as before.

Sign-off
--------

``make signoff-tile SIGNOFF_FLAGS=--record`` at commit 227f5fb (three cores
for each variant, beside the top's stages) wrote its figures to
``runs/signoff.csv``::

   SIGNOFF PASS eec_tile-func: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eec_tile-shift: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - func variant
     - shift variant
   * - setup, hold (worst over modes and corners)
     - +6.8 ps at SS, +5.5 ps at FF
     - the same
   * - power, clock period read from the bench
     - 23.73 mW at 0.888 ns
     - 4.73 mW at 7.103 ns
   * - static IR, VDD and VSS (limit 0.32%)
     - 0.246%, 0.247%
     - 0.034%, 0.034%
   * - die area against the outline goal of 12,520 um2
     - 12,518 um2
     - the same

The two variants ran side by side in 33 minutes. ``signoff run signoff/eec_tile.toml --release`` at commit 227f5fb (workload variant, three cores) gives ``SIGNOFF PASS eec_tile-func: 28 passed``. DRC and LVS pass in both, with no
short and no open over 47,556 nets.
