# Placed cells as boxes for a layout picture

import json
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: dump_boxes.py ODB JSON")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def micron_box(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


# Outline a hardened block by its abstract's OVERLAP shapes, so that an L shows its notch
def block_outline(inst):
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    origin = inst.getBBox()
    orient = inst.getOrient()
    rects = []
    for shape in master.getObstructions():
        if shape.getTechLayer().getName() != "OVERLAP":
            continue
        x1, y1, x2, y2 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
        if orient in ("MY", "R180"):
            x1, x2 = width - x2, width - x1
        if orient in ("MX", "R180"):
            y1, y2 = height - y2, height - y1
        if orient not in ("R0", "MY", "MX", "R180"):
            sys.exit(f"dump_boxes: {inst.getName()} has orientation {orient}")
        rects.append([(origin.xMin() + x1) / dbu, (origin.yMin() + y1) / dbu,
                      (origin.xMin() + x2) / dbu, (origin.yMin() + y2) / dbu])
    return rects or [micron_box(origin)]


# Group cells by the unit that holds them
# Physical cells (taps, fill) are left out, and a hardened block keeps its own name.
cells = {}
blocks = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        blocks.append({"name": inst.getName(), "box": micron_box(inst.getBBox()),
                       "orient": inst.getOrient(), "outline": block_outline(inst)})
        continue
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    name = inst.getName().replace("\\", "")
    unit = name.split("/")[0] if "/" in name else "own"
    if "u_gate" in unit or "u_stagger" in unit:
        unit = "clock gates"
    if master.getName().startswith(("BUF", "INV", "HB")) and "/" not in name:
        unit = "buffers"
    if unit.startswith(("clkbuf", "delaybuf", "clkload")):
        unit = "clock buffers"
    cells.setdefault(unit, []).append(micron_box(inst.getBBox()))

die = block.getDieArea()
outline = [[point.getX() / dbu, point.getY() / dbu] for point in block.getDieAreaPolygon().getPoints()] \
    if hasattr(block, "getDieAreaPolygon") else None
with open(sys.argv[2], "w") as output:
    json.dump({"design": block.getName(), "die": micron_box(die), "outline": outline,
               "units": cells, "blocks": blocks}, output)
print(f"dump_boxes: {sum(len(boxes) for boxes in cells.values())} cells in {len(cells)} units, "
      f"{len(blocks)} blocks, from {sys.argv[1]}")
