# Track supply of the top's horizontal lanes against the demand of each interface
#
# Over a tile the top has no horizontal routing layer: the tile closes M1 to M6, M7 is vertical and M8 and M9
# carry power. A net with pins on both sides of a tile body therefore runs in a lane (the south margin, the channel
# between the rows or the north strip). This script counts, for each lane, the horizontal tracks per layer less the
# power grid's shapes on them, and, at each cut across the tile bodies, the nets whose pins lie on both sides, by
# interface. It reads a placed database and prints a table in reStructuredText.
#
# Usage: openroad -python -exit flow/top/lane_budget.py   (LANE_DB names the database, LANE_ADJUSTMENT the
# router's capacity reduction)
import collections
import os
import re
import sys

from openroad import Design, Tech

db_path = os.environ.get("LANE_DB")
if not db_path or not os.path.exists(db_path):
    sys.exit(f"lane_budget: no database at {db_path!r}")
adjustment = float(os.environ.get("LANE_ADJUSTMENT", "0.25"))
tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

tiles = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        tiles.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
if len(tiles) != 8:
    sys.exit(f"lane_budget: {len(tiles)} tiles, expected 8")
south_y = min(t[1] for t in tiles)
north_y = max(t[1] for t in tiles)
tile_h = tiles[0][3] - tiles[0][1]
lanes = {
    "south margin": (die.yMin() / dbu, south_y),
    "row channel": (south_y + tile_h, north_y),
    "north strip": (north_y + tile_h, die.yMax() / dbu),
}
middle = (south_y + tile_h + north_y) / 2

# Supply: horizontal tracks per layer inside each lane, less those that a power shape covers over half the lane
power_shapes = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                continue
            power_shapes[wire.getTechLayer().getName()].append(
                (wire.xMin() / dbu, wire.yMin() / dbu, wire.xMax() / dbu, wire.yMax() / dbu))
die_w = (die.xMax() - die.xMin()) / dbu
supply = {}
layers = []
for grid in block.getTrackGrids():
    layer = grid.getTechLayer()
    if layer.getDirection() != "HORIZONTAL" or layer.getName() not in ("M2", "M4", "M6"):
        continue
    layers.append(layer.getName())
    ys = [y / dbu for y in grid.getGridY()]
    pitch = layer.getPitch() / dbu
    for lane, (y1, y2) in lanes.items():
        inside = [y for y in ys if y1 + pitch / 2 <= y <= y2 - pitch / 2]
        blocked = 0
        for y in inside:
            covered = sum(max(0, x2 - x1) for x1, a, x2, b in power_shapes[layer.getName()] if a <= y <= b)
            if covered > die_w / 2:
                blocked += 1
        supply[(lane, layer.getName())] = (len(inside), blocked)
layers.sort()

# Demand: nets with pins on both sides of each cut
# The resizer's repeaters join their input and output nets into one connection, which takes its interface from
# the tile pins, ports and names that it reaches.
repeater = re.compile(r"^(wire|max_length|load_slew|split|rebuffer|hold|input|output|clkbuf|clkload|delaybuf)\d+")
parent = {}


def find(key):
    while parent.get(key, key) != key:
        key = parent[key]
    return key


for inst in block.getInsts():
    if inst.getMaster().isBlock() or not repeater.match(inst.getName().split("/")[-1]):
        continue
    nets = [iterm.getNet().getName() for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")]
    for other in nets[1:]:
        parent[find(other)] = find(nets[0])

tags = collections.defaultdict(set)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    key = find(net.getName())
    for iterm in net.getITerms():
        if iterm.getInst().getMaster().isBlock():
            tags[key].add("tile:" + iterm.getMTerm().getName().split("[")[0])
    for bterm in net.getBTerms():
        tags[key].add("port:" + bterm.getName().split("[")[0])
    tags[key].add("net:" + net.getName())

groups = [
    ("clock", re.compile(r"tile:clk$|port:(clk|pclk)$|net:.*(clk|gclk)")),
    ("scan", re.compile(r"tile:scan_|port:scan_|net:.*scan")),
    ("blk_data to the tiles", re.compile(r"tile:blk_")),
    ("coefficients to the tiles", re.compile(r"tile:coef_")),
    ("coefficient offer", re.compile(r"net:(.*/)?set_")),
    ("tile results (dec, stat)", re.compile(r"tile:(dec|stat)_")),
    ("equalizer and context lanes", re.compile(r"port:eq_")),
    ("fec_data", re.compile(r"port:fec_")),
    ("APB", re.compile(r"port:p[a-z]+$")),
    ("reset", re.compile(r"tile:rst_n|port:rst_n|net:.*(rst|reset)")),
]


def group_of(net):
    found = tags[find(net.getName())]
    for label, pattern in groups:
        if any(pattern.match(tag) for tag in found):
            return label
    return "top logic"


cuts = sorted({round((t[0] + t[2]) / 2, 1) for t in tiles} | {round(t[2] - (t[2] - t[0]) / 6, 1) for t in tiles})
demand = collections.defaultdict(collections.Counter)
examples = collections.defaultdict(collections.Counter)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    points = []
    for iterm in net.getITerms():
        ok, x, y = iterm.getAvgXY()
        if ok:
            points.append((x / dbu, y / dbu))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            points.append(((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
    if len(points) < 2:
        continue
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    row = "south" if max(ys) < middle else "north" if min(ys) > middle else "both"
    for cut in cuts:
        if min(xs) < cut < max(xs):
            label = group_of(net)
            demand[(row, cut)][label] += 1
            examples[label][re.sub(r"\[\d+\]", "", net.getName()).split("/")[-1]] += 1

print(f"lane_budget: {db_path}, capacity reduction {adjustment}")
print()
print("Supply, horizontal tracks per lane (blocked by the power grid in brackets)")
print()
for lane, (y1, y2) in lanes.items():
    cells = []
    total = 0
    for layer in layers:
        count, blocked = supply[(lane, layer)]
        cells.append(f"{layer} {count - blocked} ({blocked})")
        total += count - blocked
    print(f"  {lane:13s} y {y1:7.2f} to {y2:7.2f}: " + ", ".join(cells) + f"; {total} tracks, {total * (1 - adjustment):.0f} after reduction")
print()
print("Demand, nets with pins on both sides of each cut, by the rows their pins lie in")
labels = [g[0] for g in groups] + ["top logic"]
for (row, cut) in sorted(demand):
    counts = demand[(row, cut)]
    print(f"  x {cut:6.1f} {row:5s}: {sum(counts.values()):5d}  " + ", ".join(f"{l} {counts[l]}" for l in labels if counts[l]))
print()
for label in labels:
    print(f"  {label}: " + ", ".join(f"{n} {c}" for n, c in examples[label].most_common(8)))
