# Top floorplan check

import os
import re
import sys

import odb
from openroad import Design, Tech

# Targets
CHANNEL_MAX = 10.0
SIDE_MARGIN = 5.0
SOUTH_MARGIN = 10.0
NORTH_STRIP = 10.0
MARGIN_SLACK = 0.5
HALO = 1.0
COLUMN_ORIENT = ["R0", "MY", "R0", "MY"]
SIGNAL_LAYERS = ("M2", "M7")
POWER_LAYERS = ("M8", "M9")
BUMP_PITCH = 50.0
GATE_REACH = 5.0
CHAIN_LIMIT = 320
INSIDE_SHARE = 0.95
WEST_PORTS = {"rst_n", "test_mode", "scan_en", "scan_phase", "pclk", "presetn", "psel", "penable", "pwrite",
              "paddr", "pwdata", "prdata", "pready", "pslverr"}
WEST_UNITS = {"u_adapt", "u_stagger", "u_regs", "u_perf"}
STRIP_UNITS = {"u_collect"}
REPAIR_BUFFER = re.compile(r"(wire|load_slew|split|rebuffer|max_cap|max_length|clone|input|output|hold)\d+$")

failures = []
passes = 0


def check(condition, message):
    global passes
    if condition:
        passes += 1
    else:
        failures.append(message)
        print(f"check_top_floorplan: FAIL {message}")


path = sys.argv[1]
if not os.path.exists(path):
    sys.exit(f"check_top_floorplan: FAIL {path} does not exist")
tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
technology = block.getTech()
die = block.getDieArea()
print(f"check_top_floorplan: {path}, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")


def um(value):
    return value / dbu


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def inside(box, area, margin=0.0):
    return (box.xMin() >= area[0] - margin * dbu and box.xMax() <= area[2] + margin * dbu
            and box.yMin() >= area[1] - margin * dbu and box.yMax() <= area[3] + margin * dbu)


def overlaps(box, area):
    return box.xMin() < area[2] and box.xMax() > area[0] and box.yMin() < area[3] and box.yMax() > area[1]


# Tiles in two rows of four
tiles = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        tiles[int(re.search(r"(\d+)$", inst.getName()).group(1))] = inst
check(sorted(tiles) == list(range(8)), f"tiles {sorted(tiles)}, expected 0 to 7")
if sorted(tiles) != list(range(8)):
    sys.exit(1)
for inst in tiles.values():
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
south = [tiles[index] for index in range(4)]
north = [tiles[index] for index in range(4, 8)]
south_y = {inst.getBBox().yMin() for inst in south}
north_y = {inst.getBBox().yMin() for inst in north}
check(len(south_y) == 1 and len(north_y) == 1 and min(north_y) > max(south_y),
      "tiles 0 to 3 and tiles 4 to 7 do not form a south and a north row")
check([inst.getBBox().xMin() for inst in south] == sorted(inst.getBBox().xMin() for inst in south),
      "the south row does not run from tile 0 to tile 3 west to east")
check([inst.getBBox().xMin() for inst in north] == sorted((inst.getBBox().xMin() for inst in north), reverse=True),
      "the north row does not run from tile 4 to tile 7 east to west")

# Orientation by column, N on columns 0 and 2 and FN on 1 and 3
for column, (lower, upper) in enumerate(zip(south, reversed(north))):
    check(lower.getBBox().xMin() == upper.getBBox().xMin(), f"{lower.getName()} and {upper.getName()} are not one column")
    for inst in (lower, upper):
        check(inst.getOrient() == COLUMN_ORIENT[column],
              f"{inst.getName()} in column {column} is {inst.getOrient()}, expected {COLUMN_ORIENT[column]}")

# Channels and margins
width = south[0].getBBox().getDX()
height = south[0].getBBox().getDY()
channels = [um(south[c + 1].getBBox().xMin() - south[c].getBBox().xMax()) for c in range(3)]
row_channel = um(north[0].getBBox().yMin() - south[0].getBBox().yMax())
for index, channel in enumerate(channels + [row_channel]):
    name = f"column channel {index}" if index < 3 else "row channel"
    check(0 < channel <= CHANNEL_MAX, f"{name} is {channel:.3f} um, expected at most {CHANNEL_MAX}")
margins = {
    "west margin": (um(south[0].getBBox().xMin() - die.xMin()), SIDE_MARGIN),
    "east margin": (um(die.xMax() - south[3].getBBox().xMax()), SIDE_MARGIN),
    "south margin": (um(south[0].getBBox().yMin() - die.yMin()), SOUTH_MARGIN),
    "north strip": (um(die.yMax() - north[0].getBBox().yMax()), NORTH_STRIP),
}
for name, (value, target) in margins.items():
    check(target <= value <= target + MARGIN_SLACK, f"{name} is {value:.3f} um, expected {target} to {target + MARGIN_SLACK}")
print(f"check_top_floorplan: channels {', '.join(f'{c:.3f}' for c in channels)} um, row channel {row_channel:.3f} um, "
      + ", ".join(f"{name} {value:.3f} um" for name, (value, _) in margins.items()))

# L shapes and notches from the tile's OVERLAP outline
shapes = [box for box in south[0].getMaster().getObstructions() if box.getTechLayer().getName() == "OVERLAP"]
check(len(shapes) == 2, f"the tile abstract has {len(shapes)} OVERLAP shapes, expected the two parts of the L")
outlines = {}
notches = {}
for index, inst in tiles.items():
    box = inst.getBBox()
    master_width = inst.getMaster().getWidth()
    parts = []
    for shape in shapes:
        x1, x2 = shape.xMin(), shape.xMax()
        if inst.getOrient() == "MY":
            x1, x2 = master_width - x2, master_width - x1
        parts.append((box.xMin() + x1, box.yMin() + shape.yMin(), box.xMin() + x2, box.yMin() + shape.yMax()))
    outlines[index] = parts
    covered_x = {(part[0], part[2]) for part in parts if part[1] == box.yMin()}
    low, high = next(iter(covered_x)) if len(covered_x) == 1 else (box.xMin(), box.xMax())
    notch_x = (high, box.xMax()) if low == box.xMin() else (box.xMin(), low)
    ceiling = min(part[1] for part in parts if part[1] > box.yMin()) if len(parts) == 2 else box.yMin()
    notches[index] = (notch_x[0], box.yMin(), notch_x[1], ceiling)
    check(ceiling - box.yMin() < height and notch_x[1] > notch_x[0], f"{inst.getName()} has no notch at its south side")

# Pockets: the pair's notches face each other across the channel
pockets = {}
for row, pair_tiles in (("south", [(0, 1), (2, 3)]), ("north", [(7, 6), (5, 4)])):
    for west, east in pair_tiles:
        west_notch, east_notch = notches[west], notches[east]
        check(west_notch[2] == tiles[west].getBBox().xMax() and east_notch[0] == tiles[east].getBBox().xMin(),
              f"the notches of {tiles[west].getName()} and {tiles[east].getName()} do not face each other")
        pockets[(west, east)] = (west_notch[0], west_notch[1], east_notch[2], west_notch[3])

# Cells: none on a tile's L or its halo, pocket units in their pockets
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
check(not unplaced, f"{len(unplaced)} cells are not placed, for example {unplaced[:3]}")
on_tiles = []
for inst in cells:
    box = inst.getBBox()
    for parts in outlines.values():
        for part in parts:
            halo = (part[0] - HALO * dbu, part[1] - HALO * dbu, part[2] + HALO * dbu, part[3] + HALO * dbu)
            if overlaps(box, halo):
                on_tiles.append(inst.getName())
check(not on_tiles, f"{len(on_tiles)} cells lie on a tile or within {HALO} um of it, for example {on_tiles[:3]}")
rows_on_tiles = [row.getName() for row in block.getRows() for parts in outlines.values() for part in parts
                 if overlaps(row.getBBox(), (part[0] - HALO * dbu + 1, part[1] - HALO * dbu + 1,
                                             part[2] + HALO * dbu - 1, part[3] + HALO * dbu - 1))]
check(not rows_on_tiles, f"{len(rows_on_tiles)} rows reach into a tile's halo, for example {rows_on_tiles[:3]}")


def unit_cells(prefixes):
    """Synthesized cells of the units, without the buffers that repair strings along their nets."""
    return [inst for inst in cells if inst.getName().split("/")[0] in prefixes
            and not REPAIR_BUFFER.match(inst.getName().split("/")[-1])]


def clock_driver(tile):
    net = tile.findITerm("clk").getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    return drivers[0].getInst() if len(drivers) == 1 else None


west_pockets = []
for (west, east), area in pockets.items():
    gates = [clock_driver(tiles[west]), clock_driver(tiles[east])]
    check(all(gates), f"tiles {west} and {east} have no single clock driver")
    if not all(gates):
        continue
    unit = gates[0].getName().split("/")[0]
    check(gates[1].getName().split("/")[0] == unit, f"tiles {west} and {east} are clocked from two units")
    members = unit_cells({unit})
    share = sum(inside(inst.getBBox(), area, HALO) for inst in members) / max(len(members), 1)
    check(share >= INSIDE_SHARE, f"{share:.0%} of {unit} lies in the pocket of tiles {west} and {east}")
    print(f"check_top_floorplan: pocket of tiles {west} and {east} ({um(area[0]):.1f}, {um(area[1]):.1f}) to "
          f"({um(area[2]):.1f}, {um(area[3]):.1f}) holds {share:.0%} of {unit}")
    if area[0] == min(pocket[0] for pocket in pockets.values()):
        west_pockets.append(area)
    for tile, gate in zip((west, east), gates):
        pin = tiles[tile].findITerm("clk").getBBox()
        gate_box = gate.getBBox()
        distance = max(0, pin.xMin() - gate_box.xMax(), gate_box.xMin() - pin.xMax()) \
            + max(0, pin.yMin() - gate_box.yMax(), gate_box.yMin() - pin.yMax())
        check(um(distance) <= GATE_REACH and inside(gate_box, area, HALO),
              f"{gate.getName()} is {um(distance):.2f} um from {tiles[tile].getName()}/clk, expected at most {GATE_REACH} in the pocket")
controls = unit_cells(WEST_UNITS)
share = sum(any(inside(inst.getBBox(), area, HALO) for area in west_pockets) for inst in controls) / max(len(controls), 1)
check(share >= INSIDE_SHARE, f"{share:.0%} of {' '.join(sorted(WEST_UNITS))} lies in the west pockets")
print(f"check_top_floorplan: west pockets hold {share:.0%} of {' '.join(sorted(WEST_UNITS))}")
strip = (die.xMin(), north[0].getBBox().yMax(), die.xMax(), die.yMax())
members = unit_cells(STRIP_UNITS)
share = sum(inside(inst.getBBox(), strip) for inst in members) / max(len(members), 1)
check(share >= INSIDE_SHARE, f"{share:.0%} of {' '.join(sorted(STRIP_UNITS))} lies in the north strip")
print(f"check_top_floorplan: north strip holds {share:.0%} of {' '.join(sorted(STRIP_UNITS))}")

# Pin sides, each lane under or over the column of its tile
columns = {index: (inst.getBBox().xMin(), inst.getBBox().xMax()) for index, inst in tiles.items()}


def edge_of(box):
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


lane_width = {"eq_data": 98, "fec_data": 28, "scan_in": 16, "scan_out": 16}
wrong_side = []
wrong_column = []
wrong_layer = []
signal_low, signal_high = (technology.findLayer(name).getRoutingLevel() for name in SIGNAL_LAYERS)
for term in block.getBTerms():
    name = term.getName()
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        wrong_side.append(f"{name} unplaced")
        continue
    for box in boxes:
        level = box.getTechLayer().getRoutingLevel()
        if not signal_low <= level <= signal_high:
            wrong_layer.append(f"{name} on {box.getTechLayer().getName()}")
    edge = edge_of(boxes[0])
    group = base(name)
    expected = "west" if group in WEST_PORTS else "south" if group in ("clk", "eq_valid", "eq_data", "scan_in") else "north"
    if edge != expected:
        wrong_side.append(f"{name} on the {edge} edge")
    tile = bit(name) // lane_width[group] if group in lane_width else None
    if tile is not None and tile < 8:
        centre = (boxes[0].xMin() + boxes[0].xMax()) // 2
        if not columns[tile][0] <= centre <= columns[tile][1]:
            wrong_column.append(name)
check(not wrong_side, f"{len(wrong_side)} pins on the wrong side, for example {wrong_side[:3]}")
check(not wrong_column, f"{len(wrong_column)} lane pins outside the column of their tile, for example {wrong_column[:3]}")
check(not wrong_layer, f"{len(wrong_layer)} pins outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}, for example {wrong_layer[:3]}")
clock_pin = [box for pin in block.findBTerm("clk").getBPins() for box in pin.getBoxes()][0]
clock_x = (clock_pin.xMin() + clock_pin.xMax()) / 2
check(abs(clock_x - (die.xMin() + die.xMax()) / 2) <= CHANNEL_MAX * dbu,
      f"clk is {um(clock_x):.3f} um along the south edge, not at its middle")

# Scan chains: the top's own on scan_in and scan_out [128 +: 13], each tile's on its own ports
def chain_loads(net, depth=0):
    """SI pins and ports that a net reaches, through buffers and inverters."""
    found = [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        if master.isBlock():
            found.append(("tile", f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"))
        elif iterm.getMTerm().getName() == "SI":
            found.append(("flop", iterm.getInst()))
        elif master.getName().startswith(("BUF", "HB")) and depth < 8:
            output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
            if output.getNet() is not None:
                found += chain_loads(output.getNet(), depth + 1)
    return found


scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDFH")}
free_clock = block.findBTerm("clk").getNet()
plain_on_clock = [inst.getName() for inst in cells if inst.getMaster().getName().startswith("DFF")
                  and inst.findITerm("CLK").getNet() is not None and "clkbuf" not in inst.getName()]
check(len(plain_on_clock) == 10, f"{len(plain_on_clock)} plain flops, expected the 10 of the phase counter and the first reset registers")
stray_scan = [name for name in scan_flops if "noscan" in name or "phase_noscan" in name]
check(not stray_scan, f"{len(stray_scan)} flops of the phase counter are scan flops, for example {stray_scan[:3]}")
chained = set()
lengths = []
for index in range(128, 141):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    length = 0
    last = None
    ended = None
    while net is not None and length <= len(scan_flops):
        loads = [load for load in chain_loads(net) if load[0] in ("flop", "port")]
        flops = [load[1] for load in loads if load[0] == "flop"]
        ports = [load[1] for load in loads if load[0] == "port" and load[1].startswith("scan_out")]
        if ports:
            ended = ports[0]
            break
        if len(flops) != 1:
            break
        last = flops[0]
        chained.add(last.getName())
        length += 1
        net = last.findITerm("QN").getNet()
    lengths.append(length)
    check(ended == f"scan_out[{index}]", f"chain from scan_in[{index}] ends at {ended}, after {length} flops")
    check(length <= CHAIN_LIMIT, f"chain from scan_in[{index}] has {length} flops, over {CHAIN_LIMIT}")
    check(last is None or not re.search(r"_sync/meta", last.getName()),
          f"chain from scan_in[{index}] ends on the synchronizer first stage {last.getName() if last else ''}")
unchained = sorted(scan_flops - chained)
check(not unchained, f"{len(unchained)} scan flops are on no chain, for example {unchained[:3]}")
print(f"check_top_floorplan: top chains of {min(lengths)} to {max(lengths)} flops, {len(chained)} of {len(scan_flops)} scan flops chained")
wrong_tile_chain = []
for tile, inst in tiles.items():
    for index in range(16):
        for pin, port in ((f"scan_in[{index}]", f"scan_in[{16 * tile + index}]"),
                          (f"scan_out[{index}]", f"scan_out[{16 * tile + index}]")):
            net = inst.findITerm(pin).getNet()
            if pin.startswith("scan_out"):
                reached = [load[1] for load in chain_loads(net)] if net else []
            else:
                reached = []
                while net is not None and not net.getBTerms():
                    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
                    if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
                        break
                    net = next(term for term in drivers[0].getInst().getITerms() if term.isInputSignal()).getNet()
                reached = [bterm.getName() for bterm in net.getBTerms()] if net else []
            if reached != [port]:
                wrong_tile_chain.append(f"{inst.getName()}/{pin}")
check(not wrong_tile_chain, f"{len(wrong_tile_chain)} tile scan pins do not reach their own top port, for example {wrong_tile_chain[:3]}")

# Routing layers of the flow, signals to M7 and M8 and M9 for the grid only
setting = os.environ.get("TOP_SIGNAL_LAYERS", "")
check(setting == f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}", f"the flow routes signals on '{setting}', expected {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}")
clock_setting = os.environ.get("TOP_CLOCK_LAYERS", "")
clock_levels = [technology.findLayer(name).getRoutingLevel() if technology.findLayer(name) else 0 for name in clock_setting.split("-")]
check(len(clock_levels) == 2 and signal_low <= clock_levels[0] and 0 < clock_levels[1] <= signal_high,
      f"the flow routes clocks on '{clock_setting}', outside {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}")
high_signal = []
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > signal_high:
            high_signal.append(net.getName())
            break
check(not high_signal, f"{len(high_signal)} signal nets are wired above {SIGNAL_LAYERS[1]}, for example {high_signal[:3]}")
supply_layers = {}
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    check(net is not None and net.getSigType() in ("POWER", "GROUND"), f"no supply net {name}")
    if net is None:
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                supply_layers.setdefault(box.getTechLayer().getName(), []).append((name, box))
for layer in POWER_LAYERS:
    check(layer in supply_layers, f"the grid has no straps on {layer}")

# Bump pads on M9, a checkerboard on the bump pitch over the whole die
pads = []
for name in ("VDD", "VSS"):
    term = block.findBTerm(name)
    check(term is not None, f"no {name} pads")
    if term is None:
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            check(box.getTechLayer().getName() == POWER_LAYERS[-1], f"a {name} pad lies on {box.getTechLayer().getName()}")
            pads.append((name, box))
xs = sorted({(box.xMin() + box.xMax()) // 2 for _, box in pads})
ys = sorted({(box.yMin() + box.yMax()) // 2 for _, box in pads})
pitch = round(BUMP_PITCH * dbu)
columns_x = sorted({round(((box.xMin() + box.xMax()) / 2 - xs[0]) / pitch) for _, box in pads}) if pads else []
check(bool(pads), "no bump pads")
grid = {}
for name, box in pads:
    centre_y = (box.yMin() + box.yMax()) / 2
    row = round((centre_y - ys[0]) / pitch)
    check(abs(centre_y - ys[0] - row * pitch) <= 1, f"a {name} pad at y {um(centre_y):.3f} um is off the {BUMP_PITCH} um rows")
    column = min(columns_x, key=lambda c: abs((box.xMin() + box.xMax()) / 2 - xs[0] - c * pitch))
    grid[(column, row)] = name
if grid:
    first = grid[min(grid)]
    wrong = [key for key, name in grid.items() if (name == first) != ((sum(key) - sum(min(grid))) % 2 == 0)]
    check(not wrong, f"{len(wrong)} pads break the VDD and VSS checkerboard")
    spans = {"x": (max(c for c, _ in grid) - min(c for c, _ in grid)) * pitch, "y": (max(r for _, r in grid) - min(r for _, r in grid)) * pitch}
    check(die.dx() - spans["x"] <= 2 * pitch and die.dy() - spans["y"] <= 2 * pitch,
          f"the pads span {um(spans['x']):.0f} x {um(spans['y']):.0f} um of a {um(die.dx()):.0f} x {um(die.dy()):.0f} um die")
    rows = len({r for _, r in grid})
    print(f"check_top_floorplan: {len(grid)} pads of {len(pads)} strap pins, {len(grid) // max(rows, 1)} columns by {rows} rows on M9")
for name, box in pads:
    covered = sorted((max(strap.yMin(), box.yMin()), min(strap.yMax(), box.yMax()))
                     for net, strap in supply_layers.get(POWER_LAYERS[-1], [])
                     if net == name and strap.xMin() <= box.xMin() and strap.xMax() >= box.xMax()
                     and strap.yMin() < box.yMax() and strap.yMax() > box.yMin())
    reach = box.yMin()
    for low, high in covered:
        if low <= reach:
            reach = max(reach, high)
    other = [strap for net, strap in supply_layers.get(POWER_LAYERS[-1], [])
             if net != name and overlaps(box, (strap.xMin(), strap.yMin(), strap.xMax(), strap.yMax()))]
    check(reach >= box.yMax() and not other,
          f"the {name} pad at ({um(box.xMin()):.1f}, {um(box.yMin()):.1f}) is not on a strap of its own net alone")

print(f"check_top_floorplan: {passes} checks passed, {len(failures)} failed")
if failures:
    print("check_top_floorplan: FAIL")
    sys.exit(1)
print("check_top_floorplan: PASS")
