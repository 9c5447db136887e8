# INLAY-EEC top sign-off
include = ["signoff/eec_top.limits.toml", "signoff/activity_$activity.toml", "signoff/eec_top.ports.toml"]
name = "eec_top-$activity"
design = "design.json"
patience = 8

# Power and IR from the highest-noise workload (func) or from the shift run (shift)
# Each variant takes the tiles' power from the tile's full run of the same workload, so the shift variant
# is run with -D activity=shift -D tile_run=so_tile_full_shift.
[vars]
activity = "func"
tile_run = "so_tile_full"

[files]
synth = "build/eec_top/1_synth.v"
odb = "build/eec_top/6_final.odb"
gds = "build/eec_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/eec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/eec_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/eec_top.capture.sdc"]

# The hardened tile, placed eight times
# The top is built from its copy of the tile's abstract, which adds the L outline on OVERLAP for the placers.
[[macro]]
name = "eec_tile"
lef = "build/eec_top/eec_tile.top.lef"
gds = "build/eec_tile/6_final.gds"
lib = { slow = "build/eec_tile/eec_tile_SS.lib", typical = "build/eec_tile/eec_tile_TT.lib", fast = "build/eec_tile/eec_tile_FF.lib" }
report = "build/$tile_run/report.json"

# Scan ports stand in the RTL with outputs tied low, and the flow stitches the chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis"
