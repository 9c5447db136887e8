# INLAY-EEC tile limits
kind = "block"
kit = "asap7"

# Ceiling at twice the 27,000-cell estimate, since synthesis settings alone move the count by half
cells = 54000

# Static drop is linear in current, so 3% at 1.25 times peak power is 2.4% at the measured power.
# The tile's share of that is 0.32% (0.4% of the 3%), and the top keeps 2.08%.
[limits]
ir_drop_pct = 0.32

# Power and IR at the sign-off corner, 0.63 V and 100 C
[power]
corner = "SS"

# Tile routing and grid end on M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Scan shift: the tile's clock is the main clock divided by eight
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 7.1104
uncertainty_ns = [0.008, 0.027]

# Main clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# Every other clock
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: the L at 58% utilization of the frozen tile's cell area, in its 145.8 x 85.86 um bounding box
[[goal]]
figure = "die_area_um2"
max = 12520
