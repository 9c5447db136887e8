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

# Reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.apb_hold", "u_regs.core_request", "u_regs.core_hold", "u_regs.core_reset_episode"]
reason = "Each reset is carried into the other domain through an eec_sync and acknowledged back through another, and neither end of the register crossing is released before the other side's flag has passed its synchronizer."

# Request and acknowledge toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.acknowledge_toggle"]
gated_by = ["u_regs.core_request", "u_regs.core_hold", "u_regs.apb_hold"]
reason = "Each toggle crosses through an eec_sync. The synchronizer is cleared while its own end of the crossing is held in reset, by a signal of its own domain, so that a reset alone cannot replay a transfer."

# Held request into clk
[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_index", "u_regs.coef_c_value", "u_regs.coef_t_value"]
reason = "The write flag, index and data of a request are loaded with its toggle and stay still until the acknowledge returns. The clk side uses them only from the edge at which the synchronized request toggle starts the service."

# Read data into pclk
[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_regs.prdata"]
reason = "read_data is taken two edges after the service starts and holds until the next request. prdata loads it only once the synchronized acknowledge toggle matches the request."

# Scan inputs in func and capture
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
reason = "These ports reach only the scan inputs of the tiles' chain heads. scan_en is held at 0 in func and capture, since it changes only while clk is stopped, so every scan mux selects D and no register samples the chains' inputs. Shift times them against the phase clocks."

# Unread APB inputs
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "Registers are word aligned, so address bits 1:0 are ignored, and no register has a writable field above bit 23, so write data bits 31:24 are never stored (interface description, Register file)."
