Top on the reset handshake and the new stitch (top-route-6)
============================================================

The top was built again from synthesis in its own folder (``make
TOP=build/eec_top6 TOP_CPUS=8-13 finish-top``, commit 2fbf80c), on the tile
views of run ``tile-route-2``, with the change to ``eec_regs`` (reset
handshake, the record *RTL freeze*) and the stitch that keeps APB registers
off the ends of the top's chains. It was started late in its session to give
the next one a head start, and stopped with the session, so it has no
routed figure.

Through the clock tree::

   synth_stat: synth_cells        14168
   synth_stat: flops              3878
   scan_stitch: wrote build/eec_top6/reports/scan_chains.txt, 13 chains of 297 to 298 flops
   place: worst slack max 29.8, worst slack min 16.0, tns max 0.0
   cts: repaired slow setup WNS 18.1 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps
   cts: repaired fast setup WNS 130.9 ps, TNS 0.0 ps, hold WNS 1.2 ps, TNS 0.0 ps

against 14,222 cells, +13.4 ps and +8.9 / +1.4 ps in run ``top-route-5``. No
chain starts or ends on an APB register: the heads and tails are registers of
the pockets, ``u_adapt``, ``u_perf`` and the north strip's output registers
(``reports/scan_chains.txt``). The global route had started when the session ended.
