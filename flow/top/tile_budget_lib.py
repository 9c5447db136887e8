# Tile timing view from its port budgets

import os
import re
import sys

lef_path, lib_path = sys.argv[1:3]
INSERTION = float(sys.argv[3]) if len(sys.argv) > 3 else 0.0

# Budgets of the tile's own constraints
# The tile keeps 400 ps of the 888.8 ps period outside each port, so with 27 ps of uncertainty a port may use
# 461.8 ps inside. The view charges that whole share, until the tile's own views replace it.
PERIOD = 888.8
OUTSIDE = 400.0
UNCERTAINTY = 27.0
INSIDE = PERIOD - OUTSIDE - UNCERTAINTY
PIN_CAP = 1.0

# Tile clock tree
# The tile's budgets count from its flops, which its own tree clocks the insertion delay after the clk pin.
# A view for the clock tree and later stages moves every arc by that delay, while the placement's view
# leaves it out, since the top's clocks are ideal there.
SETUP = INSIDE - INSERTION
HOLD = INSERTION
CLOCK_TO_OUTPUT = INSIDE + INSERTION

# Output drive
# Each output stands for a BUFx4-like port buffer, about 1 ps more delay and 2 ps more slew per fF, and is
# good for the 15 fF that the tile's own constraints load it with, so that repair buffers longer nets.
LOADS = [1.0, 5.0, 15.0, 50.0, 100.0]
DELAY_PER_FF = 1.0
SLEW_PER_FF = 2.0
SLEW = 30.0
MAX_LOAD = 15.0

# Read the pins and their directions from the abstract
text = open(lef_path).read()
macro = re.search(r"MACRO\s+eec_tile\b(.*?)END\s+eec_tile\b", text, re.S)
if macro is None:
    sys.exit(f"tile_budget_lib: no eec_tile macro in {lef_path}")
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
pins = re.findall(r"PIN\s+(\S+)\s+DIRECTION\s+(\w+)\s*;\s*USE\s+(\w+)", macro.group(1))
groups = {}
for name, direction, use in pins:
    if use.upper() != "SIGNAL":
        continue
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    groups.setdefault(base, [direction.lower(), set()])[1].add(bit)
if "clk" not in groups:
    sys.exit(f"tile_budget_lib: no clk pin in {lef_path}")


def scalar(kind, value):
    return f'{kind} (scalar) {{ values ("{value:.1f}"); }}'


def table(kind, base, slope):
    index = ", ".join(f"{load:g}" for load in LOADS)
    values = ", ".join(f"{base + slope * (load - LOADS[0]):.1f}" for load in LOADS)
    return f'{kind} (load) {{ index_1 ("{index}"); values ("{values}"); }}'


def timing(direction):
    if direction == "input":
        return [
            'timing () { related_pin : "clk"; timing_type : setup_rising; '
            + scalar("rise_constraint", SETUP) + " " + scalar("fall_constraint", SETUP) + " }",
            'timing () { related_pin : "clk"; timing_type : hold_rising; '
            + scalar("rise_constraint", HOLD) + " " + scalar("fall_constraint", HOLD) + " }",
        ]
    return [
        f"max_capacitance : {MAX_LOAD};",
        'timing () { related_pin : "clk"; timing_type : rising_edge; '
        + table("cell_rise", CLOCK_TO_OUTPUT, DELAY_PER_FF) + " " + table("cell_fall", CLOCK_TO_OUTPUT, DELAY_PER_FF) + " "
        + table("rise_transition", SLEW, SLEW_PER_FF) + " " + table("fall_transition", SLEW, SLEW_PER_FF) + " }",
    ]


# Write the view
lines = [
    f"library ({os.path.splitext(os.path.basename(lib_path))[0]}) {{",
    "  delay_model : table_lookup;",
    '  time_unit : "1ps";',
    '  voltage_unit : "1V";',
    '  current_unit : "1mA";',
    "  capacitive_load_unit (1, ff);",
    '  pulling_resistance_unit : "1kohm";',
    '  leakage_power_unit : "1nW";',
    "  nom_process : 1; nom_voltage : 0.63; nom_temperature : 100;",
    "  input_threshold_pct_rise : 50; input_threshold_pct_fall : 50;",
    "  output_threshold_pct_rise : 50; output_threshold_pct_fall : 50;",
    "  slew_lower_threshold_pct_rise : 10; slew_lower_threshold_pct_fall : 10;",
    "  slew_upper_threshold_pct_rise : 90; slew_upper_threshold_pct_fall : 90;",
]
lines.append("  lu_table_template (load) { variable_1 : total_output_net_capacitance; index_1 (\"%s\"); }"
             % ", ".join(f"{load:g}" for load in LOADS))
widths = sorted({max(bits) + 1 for bits in (group[1] for group in groups.values()) if None not in bits})
for width in widths:
    lines.append(f"  type (bus_{width}) {{ base_type : array; data_type : bit; bit_width : {width}; "
                 f"bit_from : {width - 1}; bit_to : 0; downto : true; }}")
lines.append("  cell (eec_tile) {")
lines.append(f"    area : {float(size.group(1)) * float(size.group(2)):.3f};")
lines.append("    interface_timing : true;")
clock_tree = "".join(
    f' timing () {{ related_pin : "clk"; timing_type : {kind}_clock_tree_path; timing_sense : positive_unate; '
    f'{scalar("cell_rise", INSERTION)} {scalar("cell_fall", INSERTION)} }}' for kind in ("min", "max")) if INSERTION else ""
lines.append(f"    pin (clk) {{ direction : input; clock : true; capacitance : {PIN_CAP};{clock_tree} }}")
for base, (direction, bits) in sorted(groups.items()):
    if base == "clk":
        continue
    head = f"    pin ({base}) {{" if None in bits else f"    bus ({base}) {{ bus_type : bus_{max(bits) + 1};"
    body = [f"direction : {direction};"] + ([f"capacitance : {PIN_CAP};"] if direction == "input" else []) + timing(direction)
    lines.append(head + " " + " ".join(body) + " }")
lines.append("  }")
lines.append("}")
with open(lib_path, "w") as lib:
    lib.write("\n".join(lines) + "\n")
print(f"tile_budget_lib: wrote {lib_path}, {len(groups)} ports, {INSIDE:.1f} ps inside each, clock insertion {INSERTION:.1f} ps")
