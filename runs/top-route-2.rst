Top global route on low-resistance layers, to detailed routing (top-route-2)
=============================================================================

The top was built again from its floorplan at commits f9d63f7 and 3abf04f on
the synthesized netlist of the frozen RTL, on six threads. The tile entered as
the same abstract (byte for byte the routed tile's) and was timed by the same
budget views as in ``top-route-1``, because the routed tile's views did not
exist when the run began. A build from a clean checkout times the top by the
routed tile's views instead.

Critical nets on low-resistance layers
--------------------------------------

Run ``top-route-1`` had lost 1,094 ps at global route on the coefficient
broadcast from ``eec_adapt`` in the south-west pocket to the east pockets,
which the router had left on M2 in the strips between the rows. The global
route now ranks nets by the placed wires' slack and routes the worst tenth on
the low-resistance layers (``-critical_nets_percentage 10
-resistance_aware``). Tried first on the clock-tree database of
``top-route-1``, then in this run:

.. list-table::
   :header-rows: 1

   * - global route, before repair
     - SS setup WNS / TNS (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - top-route-1
     - -1,094.2 / -179,979.9
     - -139.5
     - -147.9
   * - top-route-1's tree, critical nets on low-resistance layers
     - -397.5 / -1,704.1
     - -1.0
     - -4.1
   * - top-route-2
     - -342.0 / -899.8
     - -1.5
     - -2.4

The worst path left was not a design path: ``scan_in[134]`` into
``u_regs/prdata[17]/SI``. The flow frees ``scan_en`` so that hold repair sees
the shift paths, and this one then runs from a port timed on ``clk`` into an
APB register on ``pclk`` under the crossing's 888.8 ps bound, from an input
delay that already ends at 1,067.9 ps. In shift both ends are on
``scan_clk_top``. In the clock group the worst was -111.5 ps, from ``eq_valid``
into the east pockets' clock gates.

Repair on the guides made it worse
----------------------------------

The repair after global route (repair_design, setup repair, hold repair with
813 buffers, legalization and an incremental global route) ended at::

   global_route: repaired slow setup WNS -462.5 ps, TNS -14041.5 ps, hold WNS 3.7 ps, TNS 0.0 ps
   global_route: repaired fast setup WNS -162.3 ps, TNS -1099.3 ps, hold WNS -38.1 ps, TNS -2612.9 ps

with 203 slew and capacitance misses, up to 3.0 ns of slew on the coefficient
registers of ``u_dist23`` and ``u_dist45``. The worst clock-group path is now
a context lane: ``eq_data[179]`` enters the south edge below tile 1, and
``u_dist23`` needs it for tile 2's block. Its port buffer drives a wire whose
guides hold 197 um of M6 and 206 um of M7 for 60 um between the buffer and its
first repeater, so the router went up over the tile and back to pass the
crowded 10 um south margin::

   input88 net88 {'M4': 57.0, 'M5': 6.3, 'M6': 197.2, 'M7': 205.8}
        2   73.1  481.6  125.9 1318.6 ^ input88/Y (BUFx2_ASAP7_75t_L)
        1   19.9   59.5  306.6 1625.1 ^ wire3059/Y (BUFx12_ASAP7_75t_L)
                                -358.9   slack (VIOLATED)

The incremental route after repair takes none of the first route's options,
so the nets that repair touched were routed again without the critical-net
ranking. Running the repair's route with the same ranking, and room for the
context lanes in the south margin, are the next changes to weigh. The detailed
route was started on this database anyway, to reach GDS and a first full
sign-off in this session.

Router access to the mirrored tiles' pins
-----------------------------------------

The first detailed route stopped at once on a deprecated option, and the
second in pin access::

   [ERROR DRT-0073] No access point for u_tile4/blk_data[0] (eec_tile).
   [ERROR DRT-0073] No access point for u_tile1/blk_data[0] (eec_tile).

The top's M5 tracks start at 0.012 um with a pitch of 0.048 um. The R0 tiles'
M5 pins lie on them (``blk_data[0]`` of ``u_tile0`` at 150.540 um), while the
mirrored tiles' lie a quarter pitch off (``u_tile1`` at 161.256 um), because
the floorplan's mirror offset of 0.108 um is 0.012 um more than the M5 pitch
allows. Removing the grid's shapes near the pin changed nothing, and a track
through ``blk_data[0]`` alone moved the error to ``blk_data[100]``. With a
one-track pattern through each of the 364 off-track M5 pin positions, pin
access passed, and the route started. Moving the mirrored tiles by 0.012 um in
the floorplan is the lasting fix.

The detailed route was stopped 30 minutes into its first pass, at 20% of its
regions with 4,795 markers, since that pass alone was on course for over
an hour on a database whose repair had lost setup, and run ``top-route-3``
took the floorplan fix and the ranked incremental route instead. The top has
no detailed route, GDS or parasitics from this run.

