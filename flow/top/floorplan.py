# Top floorplan

import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["TOP_BUILD"]
netlist = os.environ["TOP_NETLIST"]
tile_lef = os.environ["TILE_LEF"]
tile_odb = os.environ["TILE_ODB"]
output = os.environ["TOP_FLOORPLAN_ODB"]

# Margins, channels and halo in um
# The south margin is 10 um, against the plan's 5, because the blk lanes of the south tiles run along it to
# their pins on the tiles' south edges beside the coefficient broadcast between the pockets. At 5 um the
# global route overflowed by 68,011 there and in the channel between the rows, and at 10 um by 24,598.
SIDE_MARGIN = 5.0
SOUTH_MARGIN = 10.0
CHANNEL = 10.0
NORTH_STRIP = 10.0
HALO = 1.0

# Tile origins
# Origins on 0.432 um (9 M5 tracks, 8 sites) keep a tile's M4 and M5 pins on the top's tracks in both
# orientations. The tile's width is half an M5 pitch over a whole number of pitches, and its M5 pins sit a
# quarter pitch into theirs, so a mirrored pin lands on a track too. An earlier offset of 0.108 um for the
# mirrored tiles put their M5 pins a quarter pitch off, where the router found no access point on some.
ORIGIN_GRID = 0.432
ROW_GRID = 0.048

# Columns west to east, N where the notch is at the south-east corner and FN where it is mirrored
COLUMN_ORIENT = ["R0", "MY", "R0", "MY"]

# Control units in the west pockets, output registers in the north strip
WEST_UNITS = {"south": ["u_adapt", "u_stagger"], "north": ["u_regs", "u_perf"]}
STRIP_UNITS = ["u_collect"]

# West edge pins, from the middle of the channel between the rows
WEST_PINS = ["rst_n", "test_mode", "scan_en", "scan_phase", "pclk", "presetn", "psel", "penable", "pwrite",
             "paddr", "pwdata", "prdata", "pready", "pslverr"]
WEST_SPAN = 40.0

tech = Tech()
design = Design(tech)
tcl = design.evalTclString


def microns(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def snap_up(value, grid, offset=0.0):
    return round(offset + -(-(value - offset) // grid) * grid, 3)


def subtract(rect, hole):
    """Parts of rect outside hole."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    parts = []
    if y1 < hy1:
        parts.append((x1, y1, x2, hy1))
    if hy2 < y2:
        parts.append((x1, hy2, x2, y2))
    if x1 < hx1:
        parts.append((x1, max(y1, hy1), hx1, min(y2, hy2)))
    if hx2 < x2:
        parts.append((hx2, max(y1, hy1), x2, min(y2, hy2)))
    return parts


def notch_of(path, width, height):
    """Notch width and height, from the die polygon of the tile's own floorplan."""
    tile_db = odb.dbDatabase.create()
    odb.read_db(tile_db, path)
    block = tile_db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    if abs(die.xMax() / scale - width) > 0.001 or abs(die.yMax() / scale - height) > 0.001:
        sys.exit(f"floorplan: {path} is {die.xMax() / scale} x {die.yMax() / scale} um, the LEF {width} x {height} um")
    points = [(p.getX() / scale, p.getY() / scale) for p in block.getDieAreaPolygon().getPoints()]
    inner = [p for p in points if 0.001 < p[0] < width - 0.001 and 0.001 < p[1] < height - 0.001]
    if len(inner) != 1:
        sys.exit(f"floorplan: the tile die in {path} is not an L with one inner corner: {points}")
    return round(width - inner[0][0], 3), round(inner[0][1], 3)


# Read the platform
print("floorplan: reading the platform")
tcl(f"source {os.path.dirname(os.path.abspath(__file__))}/../common/platform.tcl")
tech.readLef(tcl("set tech_lef"))
technology = tech.getDB().getTech()
dbu = technology.getDbUnitsPerMicron()
for vt in tcl("set vt_list").split():
    tech.readLef(tcl(f"cell_lef {vt}"))

# Add an OVERLAP layer for the L outline
# The kit has none, and without it the detailed placer blocks the tile's whole bounding box, notch included.
if technology.findLayer("OVERLAP") is None:
    odb.dbTechLayer_create(technology, "OVERLAP", "OVERLAP")

# Read the tile's size and notch
text = open(tile_lef).read()
size = re.search(r"MACRO\s+eec_tile\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
if size is None:
    sys.exit(f"floorplan: no eec_tile macro in {tile_lef}")
tile_width, tile_height = float(size.group(1)), float(size.group(2))
notch_width, notch_height = notch_of(tile_odb, tile_width, tile_height)
print(f"floorplan: tile {tile_width} x {tile_height} um, notch {notch_width} x {notch_height} um")
notch = (tile_width - notch_width, 0.0, tile_width, notch_height)
body = (0.0, 0.0, tile_width - notch_width, tile_height)
arm = (tile_width - notch_width, notch_height, tile_width, tile_height)

# Write the top's copy of the abstract
# OVERLAP draws the L for the placers. Obstructions in the notch or above the tile's own top layer, if the
# abstract has any, are dropped, since the pockets and the top's M7 use that room.
# The obstruction on the tile's top layer (M6) is dropped too, and the global route stage blocks M6 over the
# L with routing blockages instead. The global router blocks the layer above a macro's highest obstruction
# as well, so with M6 in the abstract it saw no M7 over the tiles, and the lanes that cross a row of tiles
# on M7 overflowed by about 170,000.
tile_top_layer = technology.findLayer(tcl("set max_routing_layer"))
free_layers = {layer.getName() for layer in technology.getLayers()
               if layer.getRoutingLevel() >= tile_top_layer.getRoutingLevel() or layer.getName() in ("Pad", "OVERLAP")}
free_layers |= {layer.getName() for layer in technology.getLayers()
                if layer.getType() == "CUT" and layer.getLowerLayer() is not None
                and layer.getLowerLayer().getRoutingLevel() >= tile_top_layer.getRoutingLevel()}
lines = []
layer = None
in_obs = False
dropped = 0
for line in text.splitlines():
    stripped = line.strip()
    if stripped == "OBS":
        in_obs = True
        lines.append(line)
        if "LAYER OVERLAP" in text:
            continue
        lines.append("    LAYER OVERLAP ;")
        for rect in (body, arm):
            lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % rect)
        continue
    if in_obs and stripped == "END":
        in_obs = False
    if in_obs and stripped.startswith("LAYER"):
        layer = stripped.split()[1]
        lines.append(line)
        continue
    rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line) if in_obs else None
    if rect:
        kept = [] if layer in free_layers else subtract(tuple(float(v) for v in rect.groups()), notch)
        dropped += kept != [tuple(float(v) for v in rect.groups())]
        for part in kept:
            lines.append("     RECT  %.3f %.3f %.3f %.3f ;" % part)
        continue
    lines.append(line)

# Drop layer statements left without shapes
lines = [line for index, line in enumerate(lines)
         if not (line.strip().startswith("LAYER") and index + 1 < len(lines) and not lines[index + 1].strip().startswith("RECT"))]
top_tile_lef = os.path.join(build, "eec_tile.top.lef")
with open(top_tile_lef, "w") as file:
    file.write("\n".join(lines) + "\n")
tech.readLef(top_tile_lef)
print(f"floorplan: wrote {top_tile_lef} with the L on OVERLAP, {dropped} obstructions dropped")

# Read and link the netlist
print(f"floorplan: reading {netlist}")
design.readVerilog(netlist)
design.link("eec_top")
block = design.getBlock()

# Swap the top's own flops for scan flops, with SE on the gated scan enable
# Flops on the free-running clock (the phase counter and the reset registers before the gates) stay plain,
# since shifting them would change the clocks that shift the chains. They are found by their clock net,
# because synthesis renames two of them after the signals they drive (scan_phase, reset_first_n).
PLAIN_FLOP = re.compile(r"DFFHQN(x\d)_ASAP7_75t_(\w+)$")
scan_enable = block.findNet("scan_en_int")
free_clock = block.findBTerm("clk").getNet()
if scan_enable is None:
    sys.exit("floorplan: no scan_en_int net to drive the scan enables")
swapped = 0
kept = []
for inst in list(block.getInsts()):
    match = PLAIN_FLOP.match(inst.getMaster().getName())
    if match is None:
        continue
    if inst.findITerm("CLK").getNet() == free_clock:
        kept.append(inst.getName())
        continue
    if "noscan" in inst.getName():
        sys.exit(f"floorplan: {inst.getName()} is meant to stay off the chains but is not on the free-running clock")
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    inst.rename(name + "_unscanned")
    twin = odb.dbInst_create(block, tech.getDB().findMaster(f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}"), name)
    for pin in ("D", "CLK", "QN"):
        if nets.get(pin) is not None:
            twin.findITerm(pin).connect(nets[pin])
    twin.findITerm("SE").connect(scan_enable)
    odb.dbInst_destroy(inst)
    swapped += 1
print(f"floorplan: {swapped} flops swapped to SDFH, {len(kept)} kept plain on clk: {' '.join(sorted(kept))}")

# Assign the tiles to rows and columns
# The south row holds tiles 0 to 3 west to east and the north row tiles 4 to 7 east to west, so data runs north.
tiles = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        index = int(re.search(r"(\d+)$", inst.getName()).group(1))
        tiles[index] = inst
if sorted(tiles) != list(range(8)):
    sys.exit(f"floorplan: tiles found {sorted(tiles)}, expected 0 to 7")
place_of = {index: ("south", index) if index < 4 else ("north", 7 - index) for index in tiles}
columns = len(COLUMN_ORIENT)

# Align the columns and rows
column_x = []
for column in range(columns):
    start = SIDE_MARGIN if column == 0 else column_x[-1] + tile_width
    if column == 0:
        column_x.append(snap_up(start, ORIGIN_GRID))
    else:
        column_x.append(round(((start + CHANNEL) // ORIGIN_GRID) * ORIGIN_GRID, 3))
south_y = snap_up(SOUTH_MARGIN, ROW_GRID)
north_y = round(((south_y + tile_height + CHANNEL) // ROW_GRID) * ROW_GRID, 3)
row_y = {"south": south_y, "north": north_y}

# Size the die
site = next(lib.findSite(tcl("set site_name")) for lib in tech.getDB().getLibs() if lib.findSite(tcl("set site_name")))
site_width = microns(site.getWidth())
row_height = microns(site.getHeight())
die_width = snap_up(column_x[-1] + tile_width + SIDE_MARGIN, site_width)
die_height = round(north_y + tile_height + NORTH_STRIP, 3)
channels = [round(column_x[c + 1] - column_x[c] - tile_width, 3) for c in range(columns - 1)]
print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um")
print(f"floorplan: columns at {column_x}, channels {channels} um, rows at {south_y} and {north_y} um")
print(f"floorplan: row channel {north_y - south_y - tile_height:.3f} um, north strip {die_height - north_y - tile_height:.3f} um")
tcl(f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} -core_area {{0 0 {die_width} {die_height}}} -site {site.getName()}")
tcl("source $platform_dir/openRoad/make_tracks.tcl")

# Place the tiles
shapes = []
for index, inst in sorted(tiles.items()):
    row, column = place_of[index]
    orient = COLUMN_ORIENT[column]
    inst.setOrient(orient)
    inst.setLocation(to_dbu(column_x[column]), to_dbu(row_y[row]))
    inst.setPlacementStatus("FIRM")
    x0, y0 = column_x[column], row_y[row]
    for x1, y1, x2, y2 in (body, arm):
        if orient == "MY":
            x1, x2 = tile_width - x2, tile_width - x1
        shapes.append((x0 + x1, y0 + y1, x0 + x2, y0 + y2))
    print(f"floorplan: {inst.getName()} at ({x0:.3f}, {y0:.3f}) {orient}, {row} row, column {column}")

# Cut the rows around the L shapes
# Rows stay in the notches, which hold the pockets. The first and last row are left out, because their outer
# rails would lie on the die edge with no room for a via.
for row in list(block.getRows()):
    odb.dbRow_destroy(row)
segments = 0
for index in range(1, int(die_height / row_height) - 1):
    y1 = index * row_height
    y2 = y1 + row_height
    free = [(0.0, die_width)]
    for sx1, sy1, sx2, sy2 in shapes:
        if sy1 - HALO < y2 and sy2 + HALO > y1:
            cut = []
            for fx1, fx2 in free:
                if sx1 - HALO > fx1:
                    cut.append((fx1, min(fx2, sx1 - HALO)))
                if sx2 + HALO < fx2:
                    cut.append((max(fx1, sx2 + HALO), fx2))
            free = [(a, b) for a, b in cut if b > a]
    orient = "R0" if index % 2 == 0 else "MX"
    for part, (fx1, fx2) in enumerate(free):
        first = int(-(-fx1 // site_width))
        last = int(fx2 // site_width)
        if (last - first) * site_width < 2.0:
            continue
        odb.dbRow_create(block, f"ROW_{index}_{part}", site, to_dbu(first * site_width), to_dbu(y1),
                         orient, "HORIZONTAL", last - first, site.getWidth())
        segments += 1
print(f"floorplan: {segments} row segments")

# Insert end caps and taps
# tapcell would cut the rows again at the tiles' bounding boxes, notches included, so the two steps run alone.
tcl("place_endcaps -left_edge $tap_cell -right_edge $tap_cell")
tcl("place_tapcells -master $tap_cell -distance $tap_distance")

# Place the pins
print("floorplan: placing pins")
terms = {}
for term in block.getBTerms():
    terms.setdefault(re.sub(r"\[\d+\]$", "", term.getName()), []).append(term)
for bits in terms.values():
    bits.sort(key=lambda term: int(re.search(r"\[(\d+)\]$", term.getName()).group(1)) if "[" in term.getName() else 0)
vertical = technology.findLayer("M5")
horizontal = technology.findLayer("M4")
used = {"south": set(), "north": set(), "west": set()}
placed = set()


def pin_shape(layer):
    width = layer.getWidth()
    return width, max(2 * width, int(-(-layer.getArea() * dbu * dbu // width)))


def put(term, edge, target):
    """Put a pin on the free track of its edge nearest to target (x on south and north, y on west)."""
    layer = horizontal if edge == "west" else vertical
    grid = block.findTrackGrid(layer)
    tracks = grid.getGridY() if edge == "west" else grid.getGridX()
    nearest = min(range(len(tracks)), key=lambda i: abs(tracks[i] - to_dbu(target)))
    for step in range(len(tracks)):
        candidates = [i for i in (nearest + step, nearest - step) if 0 <= i < len(tracks) and i not in used[edge]]
        if candidates:
            break
    track = candidates[0]
    used[edge].add(track)
    width, length = pin_shape(layer)
    position = tracks[track]
    pin = odb.dbBPin_create(term)
    if edge == "west":
        odb.dbBox_create(pin, layer, 0, position - width // 2, length, position + width // 2)
    elif edge == "south":
        odb.dbBox_create(pin, layer, position - width // 2, 0, position + width // 2, length)
    else:
        top = to_dbu(die_height)
        odb.dbBox_create(pin, layer, position - width // 2, top - length, position + width // 2, top)
    pin.setPlacementStatus("FIRM")
    placed.add(term.getName())


def spread(names, edge, low, high):
    """Put the bits of names in order, evenly from low to high."""
    bits = names if names and isinstance(names[0], odb.dbBTerm) else [term for name in names for term in terms[name]]
    step = (high - low) / max(len(bits), 1)
    for index, term in enumerate(bits):
        put(term, edge, low + (index + 0.5) * step)


def lane(name, tile, width):
    return terms[name][width * tile:width * (tile + 1)]


# Put each column's equalizer lanes and scan inputs under its notch, which its pocket fills
for column in range(columns):
    south = next(i for i, p in place_of.items() if p == ("south", column))
    north = next(i for i, p in place_of.items() if p == ("north", column))
    x0 = column_x[column]
    notch_low = x0 + tile_width - notch_width if COLUMN_ORIENT[column] == "R0" else x0
    names = lane("eq_data", south, 98) + lane("eq_data", north, 98) + lane("scan_in", south, 16) + lane("scan_in", north, 16)
    spread(names, "south", notch_low, notch_low + notch_width)
    outputs = lane("fec_data", north, 28) + lane("fec_data", south, 28) + lane("scan_out", north, 16) + lane("scan_out", south, 16)
    spread(outputs, "north", x0, x0 + tile_width)

# Put clk at the middle of the south edge, and the shared ports beside it in the central channel
middle = die_width / 2
put(terms["clk"][0], "south", middle)
central_low = column_x[1] + tile_width
central_high = column_x[2]
top_chains = terms["scan_in"][128:]
spread(top_chains, "south", central_low, central_high)

# Put eq_valid in the channel between the first two columns, under the west pocket
# The valid reaches the epoch counter of eec_adapt in that pocket and the input registers of all four pockets
# in the cycle it arrives. The counter's registers are clocked about 155 ps before the mean arrival that the
# port budget counts from, and from the central channel run top-route-3 missed them by up to 53.4 ps at SS,
# while the pockets' registers take the valid at the leaves and have room for the longer wire.
put(terms["eq_valid"][0], "south", (column_x[0] + tile_width + column_x[1]) / 2)
spread(terms["fec_valid"] + terms["scan_out"][128:], "north", central_low, central_high)

# Put control, test and APB pins on the west edge at the channel between the rows
channel_middle = (south_y + tile_height + north_y) / 2
spread(WEST_PINS, "west", channel_middle - WEST_SPAN / 2, channel_middle + WEST_SPAN / 2)
missing = sorted({term.getName() for bits in terms.values() for term in bits} - placed)
if missing:
    sys.exit(f"floorplan: pins without a place: {missing[:10]}")
print(f"floorplan: {len(placed)} pins, {len(used['south'])} south, {len(used['north'])} north, {len(used['west'])} west")

# Fence the pockets and the north strip
# Each pocket is the pair's two notches and the channel between them. The pair's distribution unit is the
# one that drives its tiles' clocks.
print("floorplan: fencing pockets")


def unit_of(tile):
    net = tile.findITerm("clk").getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        sys.exit(f"floorplan: {tile.getName()}/clk has {len(drivers)} drivers")
    return drivers[0].getInst().getName().split("/")[0]


def fence(name, box, prefixes):
    region = odb.dbRegion_create(block, name)
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, *(to_dbu(v) for v in box))
    group = odb.dbGroup_create(region, name)
    members = 0
    for inst in block.getInsts():
        if inst.getName().split("/")[0] in prefixes and not inst.getMaster().isBlock():
            group.addInst(inst)
            members += 1
    if members == 0:
        sys.exit(f"floorplan: no cells of {prefixes} for {name}")
    print(f"floorplan: {name} ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) holds {members} cells of {' '.join(prefixes)}")


for row in ("south", "north"):
    for column in range(0, columns, 2):
        pair = [tiles[i] for i, p in place_of.items() if p[0] == row and p[1] in (column, column + 1)]
        units = {unit_of(tile) for tile in pair}
        if len(units) != 1:
            sys.exit(f"floorplan: the tiles of pocket {row} {column} are clocked from {sorted(units)}")
        if column == 0:
            units |= set(WEST_UNITS[row])
        low = column_x[column] + tile_width - notch_width + HALO
        high = column_x[column + 1] + notch_width - HALO
        fence(f"pocket_{row}_{column}{column + 1}", (low, row_y[row], high, row_y[row] + notch_height - HALO), sorted(units))
strip_low = north_y + tile_height + HALO
fence("north_strip", (SIDE_MARGIN, strip_low, die_width - SIDE_MARGIN, die_height - row_height), STRIP_UNITS)

odb.write_db(block.getDataBase(), output)
print(f"floorplan: wrote {output}")
