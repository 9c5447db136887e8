# Targets that sign-off does not measure

import argparse
import os
import re
import sys

import odb

LATENCY_LIMIT = 16
WINDOW_LIMIT = 2000
UTILIZATION_TARGET = 58.0
# The outline is sized once, from the cell area after the scan swap with 10% added for the tree and hold buffers,
# and snapping it to the row and site grid moves the L by under 1%. A routed tile within 2 points of the target
# (about 3.5% of its cell area) shows that sizing held, and outside the band the outline wastes area or crowds routing.
UTILIZATION_TOLERANCE = 2.0
CHANNEL_LIMIT = 10.0
SLVT_LIMIT = 25.0
CHAIN_LIMIT = 320

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
TAP_OR_FILL = re.compile(r"(TAPCELL|FILLER)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
REPEATER = re.compile(r"(BUF|HB\d|INV|CKINV)")
SCAN_FLOP = re.compile(r"SDF")

parser = argparse.ArgumentParser()
parser.add_argument("--depth-log", required=True)
parser.add_argument("--tile-db", required=True)
parser.add_argument("--top-db", required=True)
args = parser.parse_args(sys.argv[1:])

misses = []


def judge(key, passed, text):
    print(f"check-targets: {'pass' if passed else 'MISS'} {key}: {text}")
    if not passed:
        misses.append(key)


def unmeasured(key, reason):
    judge(key, False, f"not measured, {reason}")


def read_block(path):
    if not os.path.isfile(path):
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    return chip.getBlock() if chip is not None else None


def area_um2(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


# Latency and window from the depth script's log
latency = window = None
if os.path.isfile(args.depth_log):
    text = open(args.depth_log).read()
    match = re.search(r"^depth: \d+ registers from blk_data to dec_data, latency (\d+) cycles", text, re.M)
    latency = int(match.group(1)) if match else None
    match = re.search(r"^depth: event-metric window (\d+) flops", text, re.M)
    window = int(match.group(1)) if match else None
    print(f"check-targets: read {args.depth_log}")
if latency is None:
    unmeasured("tile_latency", f"no latency line in {args.depth_log}")
else:
    judge("tile_latency", latency <= LATENCY_LIMIT, f"{latency} cycles through the tile, limit {LATENCY_LIMIT}")
if window is None:
    unmeasured("event_window", f"no window line in {args.depth_log}")
else:
    judge("event_window", window < WINDOW_LIMIT, f"{window} bits in the event-metric window, limit under {WINDOW_LIMIT}")


def logic_cells(block, keep):
    return [inst for inst in block.getInsts() if keep(inst) and not PHYSICAL.match(inst.getMaster().getName())]


def judge_slvt(key, level, cells):
    flavours = {"L": 0, "R": 0, "SL": 0, "other": 0}
    for inst in cells:
        match = FLAVOUR.search(inst.getMaster().getName())
        flavours[match.group(1) if match else "other"] += 1
    if not cells:
        unmeasured(key, f"no cells in the {level}")
        return
    share = 100.0 * flavours["SL"] / len(cells)
    print(f"check-targets: {level} {len(cells)} cells, LVT {flavours['L']}, RVT {flavours['R']}, "
          f"SLVT {flavours['SL']}, other {flavours['other']}")
    judge(key, share <= SLVT_LIMIT and flavours["other"] == 0,
          f"SLVT {share:.1f}% of the {level}'s cells, limit {SLVT_LIMIT:.0f}%")


def chain_loads(net, depth=0):
    """SI pins and tile chain inputs that a net reaches, directly or through repeaters, and its output ports."""
    shifts, others, ports = [], [], [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            if iterm.getMTerm().getName().startswith("scan_in"):
                others.append(iterm)
        elif iterm.getMTerm().getName() == "SI":
            shifts.append(iterm)
        # Hold repair after the tree can put more than eight buffers on one scan path
        elif REPEATER.match(inst.getMaster().getName()) and depth < 64:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    more = chain_loads(output.getNet(), depth + 1)
                    shifts += more[0]
                    others += more[1]
                    ports += more[2]
    return shifts, others, ports


def judge_chains(key, level, block, keep):
    """Follow each chain that starts at a scan_in port through the level's own scan flops."""
    flops = [inst for inst in block.getInsts() if keep(inst) and SCAN_FLOP.match(inst.getMaster().getName())]
    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not flops or not stitched:
        unmeasured(key, f"the {level}'s {len(flops)} scan flops are not stitched")
        return
    lengths = {}
    broken = []
    for bterm in block.getBTerms():
        match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
        if not match or bterm.getNet() is None:
            continue
        index = int(match.group(1))
        shifts, others, ports = chain_loads(bterm.getNet())
        if others and not shifts:
            continue
        length = 0
        seen = set()
        while len(shifts) == 1 and not others and shifts[0].getInst().getId() not in seen:
            inst = shifts[0].getInst()
            seen.add(inst.getId())
            length += 1
            output = inst.findITerm("QN") or inst.findITerm("Q")
            if output is None or output.getNet() is None:
                shifts, others, ports = [], [], []
                break
            shifts, others, ports = chain_loads(output.getNet())
        if shifts or others or [port for port in ports if port.startswith("scan_out[")] != [f"scan_out[{index}]"]:
            broken.append(f"scan_in[{index}]")
        lengths[index] = length
    if not lengths:
        unmeasured(key, f"no chain of the {level} starts at a scan_in port")
        return
    longest = max(lengths.values())
    print(f"check-targets: {level} {len(lengths)} chains of {min(lengths.values())} to {longest} flops, "
          f"{sum(lengths.values())} of {len(flops)} scan flops, {len(broken)} broken")
    if broken or sum(lengths.values()) != len(flops):
        judge(key, False, f"the {level}'s chains are broken at {broken[:4]} or miss "
                          f"{len(flops) - sum(lengths.values())} scan flops")
        return
    judge(key, longest <= CHAIN_LIMIT, f"longest {level} chain {longest} flops, limit {CHAIN_LIMIT}")


# Tile utilization over the L, SLVT share and chains
tile = read_block(args.tile_db)
if tile is None:
    for key in ("tile_utilization", "slvt_tile", "tile_chains"):
        unmeasured(key, f"{args.tile_db} missing")
else:
    print(f"check-targets: read {args.tile_db}")
    dbu = tile.getDbUnitsPerMicron()
    points = [(point.getX(), point.getY()) for point in tile.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    l_area = abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) / 2 / dbu / dbu
    # Count the area as the flow's finish step does, without taps and fill
    cell_area = sum(area_um2(inst, dbu) for inst in tile.getInsts()
                    if not TAP_OR_FILL.match(inst.getMaster().getName()))
    cells = logic_cells(tile, lambda inst: True)
    if len(points) != 6:
        unmeasured("tile_utilization", f"the die has {len(points)} corners, not the six of an L")
    else:
        utilization = 100.0 * cell_area / l_area
        judge("tile_utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
              f"{utilization:.1f}% of the L ({cell_area:.1f} of {l_area:.1f} um2), target {UTILIZATION_TARGET:.0f}% "
              f"within {UTILIZATION_TOLERANCE:.0f} points")
    judge_slvt("slvt_tile", "tile", cells)
    judge_chains("tile_chains", "tile", tile, lambda inst: True)

# Channels between the tiles, SLVT share and chains of the top's own cells
top = read_block(args.top_db)
if top is None:
    for key in ("channels", "slvt_top", "top_chains"):
        unmeasured(key, f"{args.top_db} missing")
else:
    print(f"check-targets: read {args.top_db}")
    dbu = top.getDbUnitsPerMicron()
    tiles = {int(re.search(r"(\d+)$", inst.getName()).group(1)): inst.getBBox()
             for inst in top.getInsts() if inst.getMaster().isBlock()}
    if sorted(tiles) != list(range(8)):
        unmeasured("channels", f"tiles {sorted(tiles)} placed, not 0 to 7")
    else:
        # Rows: 0 to 3 west to east in the south, 7 to 4 west to east in the north
        rows = {"south": [tiles[index] for index in range(4)], "north": [tiles[index] for index in (7, 6, 5, 4)]}
        channels = {}
        for row, boxes in rows.items():
            for column in range(3):
                channels[f"{row} {column}-{column + 1}"] = (boxes[column + 1].xMin() - boxes[column].xMax()) / dbu
        for column in range(4):
            channels[f"rows, column {column}"] = (rows["north"][column].yMin() - rows["south"][column].yMax()) / dbu
        print("check-targets: channels " + ", ".join(f"{name} {width:.2f}" for name, width in channels.items()) + " um")
        widest = max(channels.values())
        judge("channels", widest <= CHANNEL_LIMIT and min(channels.values()) > 0,
              f"widest channel {widest:.2f} um, narrowest {min(channels.values()):.2f} um, limit {CHANNEL_LIMIT:.0f} um")
    own = logic_cells(top, lambda inst: not inst.getMaster().isBlock())
    judge_slvt("slvt_top", "top", own)
    judge_chains("top_chains", "top", top, lambda inst: not inst.getMaster().isBlock())

if misses:
    print(f"check-targets: FAIL {len(misses)} misses: {' '.join(misses)}")
    sys.exit(1)
print("check-targets: PASS")
