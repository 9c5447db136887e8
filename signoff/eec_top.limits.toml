# INLAY-EEC top limits
kind = "block"
kit = "asap7"

# Ceiling at twice the 16,000-cell estimate of the top's own logic, since synthesis settings alone move the count by half
cells = 32000

# Static drop is linear in current, so 3% at 1.25 times peak power is 2.4% at the measured power.
# The top's share of that is 2.08% (2.6% of the 3%), and each tile keeps 0.32%.
[limits]
ir_drop_pct = 2.08

# Power and IR at the sign-off corner, 0.63 V and 100 C
[power]
corner = "SS"

# Signals up to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Scan shift: each gated phase clock is the main clock divided by eight
[[timing.clock]]
name = "scan_clk_*"
modes = ["shift"]
period_ns = 7.1104
uncertainty_ns = [0.008, 0.027]

# Main clock, 1.125 GHz, which also runs the phase counter in shift
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "shift"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# APB clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Every other clock
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# Equalizer inputs
[[timing.port]]
name = ["eq_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.4]

# FEC decoder outputs
[[timing.port]]
name = ["fec_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.49]

# APB inputs
[[timing.port]]
name = ["presetn", "psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["func"]
input_ns = [0.0, 2.0]

# APB outputs
[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 2.0]

# Sustained throughput against the 118 GBd that a tributary needs
[[goal]]
figure = "bench_throughput_gbd"
min = 118.0

# Fixed latency from the equalizer ports to the FEC ports
[[goal]]
figure = "bench_latency_cycles"
max = 20

# Outline at RTL freeze: two rows of four tiles with channels of at most 10 um, 622.674 x 201.748 um
[[goal]]
figure = "die_area_um2"
max = 125630
