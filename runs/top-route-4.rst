Top with eq_valid off the clock gates, to a one-pass detailed route (top-route-4)
=================================================================================

The top was built again from synthesis at commit cbb6efb (route stage from
commit adf1e97, global route from c7dc32b), timed by the final tile's views
(run ``tile-route-2`` after its second hold round), with the changes that run
``top-route-3`` called for:

* ``eec_distribute``: the lane registers take every word without a clock
  gate, and the coefficient gate's enable no longer holds ``eq_valid``
  (``runs/rtl-freeze.rst``, changes after the freeze);
* ``eq_valid``'s pin under the west pocket, which holds the epoch counter of
  ``eec_adapt``;
* the tree stage removes the delay buffers that the tree builder put in front
  of the APB clock mux's test input and taps that input by arrival;
* repair inserts repeaters on every net longer than 200 um;
* the functional SDC drops setup from the scan inputs to either clock.

Synthesis and floorplan
-----------------------

13,327 cells after synthesis (1,888.2 um2), 26 clock gates, 3,640 flops::

   floorplan: die 622.566 x 201.748 um
   floorplan: 1378 pins, 926 south, 365 north, 87 west

Placement
---------

::

   place: worst slack max 34.1, worst slack min 16.0, tns max 0.0

Clock tree
----------

The tree took 313 clock buffers and no delay buffer before the top's gate.
The tree stage removed 34 delay buffers in front of the APB clock mux's test
input and moved the input up the top's tree::

   cts: APB tree 102.3 ps behind the mux at SS over 74 registers, target 564.1 ps
   cts: APB clock mux's test input on delaynet_51_clk, 9.2 ps from the target
   cts: tree slow setup WNS -71.5 ps, TNS -229.1 ps, hold WNS -153.1 ps, TNS -28312.7 ps
   cts: repaired slow setup WNS 14.0 ps, TNS 0.0 ps, hold WNS 8.4 ps, TNS 0.0 ps
   cts: repaired fast setup WNS 122.2 ps, TNS 0.0 ps, hold WNS 4.4 ps, TNS 0.0 ps

against -84.7 ps of setup and -90.9 ps of hold at FF after the tree's repair
in run ``top-route-3``, whose hold repair had stalled. The repair put in 4,030
hold buffers, most of them on the equalizer lanes, whose input registers sit
at the tree's leaves against a minimum input delay of zero.

Global route
------------

The first global route took 37.6 minutes, with 683,686 um of wire and no
overflow::

   global_route: routed slow setup WNS -56.6 ps, TNS -1689.6 ps, hold WNS -6.7 ps, TNS -14.4 ps
   global_route: routed fast setup WNS 63.1 ps, TNS 0.0 ps, hold WNS -33.7 ps, TNS -2166.1 ps

The first attempt at this stage (commit adf1e97) then repaired and routed the
changes, counted 66 slew and capacitance misses on the new routes, and
stopped in a second repair round with ``GRT-0183`` (heap underflow in the 3D
maze route of net ``net8503``). That round was dropped (commit c7dc32b) and
the stage run again from the tree's database.
