# Tile floorplan
import math
import os
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins
import scan_swap

build = os.environ["TILE_BUILD"]
reports = os.path.join(build, "reports")
netlist = os.path.join(build, "1_synth.v")
output = os.path.join(build, "2_floorplan.odb")
flow = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ASPECT = 1.7
TARGET_UTILIZATION = 0.58
# Growth after the scan swap: the tree, hold buffers and repair added 3.8% in run tile-route-1
LATER_CELLS = 0.04
# Largest box: the outline of the RTL freeze, around which the top's floorplan is built
MAX_BOX_AREA = 12520.0
NOTCH_WIDTH_SHARE = 1 / 3
NOTCH_HEIGHT_SHARE = 1 / 2
CORE_MARGIN_ROWS = 2

tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString

# Read the libraries and link the netlist
tcl(f"source {flow}/common/read_liberty.tcl")
tcl("read_lef $tech_lef")
tcl("foreach vt $vt_list { read_lef [cell_lef $vt] }")
design.readVerilog(netlist)
design.link("eec_tile")
db = openroad.get_db()
block = openroad.get_db_block()
dbu = block.getDbUnitsPerMicron()
print(f"floorplan: linked {len(block.getInsts())} cells from {netlist}")

# Swap flops for scan flops before sizing
swapped, kept = scan_swap.swap_flops(db, block)
print(f"floorplan: {swapped} flops swapped to SDFH, {kept} kept plain")

# Size the L from the cell area
site = next(lib.findSite("asap7sc7p5t") for lib in db.getLibs() if lib.findSite("asap7sc7p5t"))
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / dbu**2
planned_area = cell_area * (1 + LATER_CELLS)
l_area = planned_area / TARGET_UTILIZATION
box_area = l_area / (1 - NOTCH_WIDTH_SHARE * NOTCH_HEIGHT_SHARE)
height = math.sqrt(box_area / ASPECT)
width = ASPECT * height

# Snap the box so that the notch ends on whole rows and sites
height_step = 2 * row_height
width_step = 3 * site_width
snapped_height = round(height / height_step) * height_step
snapped_width = round(width / width_step) * width_step

# Cap the box at the outline, snapping its width down
capped = snapped_width * snapped_height > MAX_BOX_AREA
if capped:
    snapped_height = round(math.sqrt(MAX_BOX_AREA / ASPECT) / height_step) * height_step
    snapped_width = math.floor(MAX_BOX_AREA / snapped_height / width_step) * width_step
notch_width = snapped_width * NOTCH_WIDTH_SHARE
notch_height = snapped_height * NOTCH_HEIGHT_SHARE
snapped_l_area = snapped_width * snapped_height - notch_width * notch_height

derivation = [
    f"cells after scan swap           {len(block.getInsts())}",
    f"cell area after scan swap       {cell_area:9.1f} um2",
    f"plus {LATER_CELLS:.0%} for tree and hold      {planned_area:9.1f} um2",
    f"L area at {TARGET_UTILIZATION:.0%}                 {l_area:9.1f} um2",
    f"box area, L over 5/6            {box_area:9.1f} um2",
    f"box at {ASPECT}:1                   {width:7.2f} x {height:6.2f} um",
    f"box snapped{', capped' if capped else '        '}             {snapped_width:7.3f} x {snapped_height:6.3f} um",
    f"notch at the south-east corner  {notch_width:7.3f} x {notch_height:6.3f} um",
    f"L area snapped                  {snapped_l_area:9.1f} um2",
    f"planned utilization of the L    {planned_area / snapped_l_area:9.1%}",
    f"swapped utilization of the L    {cell_area / snapped_l_area:9.1%}",
]
os.makedirs(reports, exist_ok=True)
with open(os.path.join(reports, "floorplan.txt"), "w") as report:
    for line in derivation:
        report.write(line + "\n")
        print("floorplan: " + line)

# Draw the L as die, and the core inside it
# The core keeps two rows clear of every edge, since pdngen drops the rails that straddle an edge of a polygon.
def outline(margin):
    west = snapped_width - notch_width
    corners = [margin, margin, west - margin, margin, west - margin, notch_height + margin,
               snapped_width - margin, notch_height + margin, snapped_width - margin, snapped_height - margin,
               margin, snapped_height - margin]
    return " ".join(f"{value:.3f}" for value in corners)


margin = CORE_MARGIN_ROWS * row_height
tcl(f"initialize_floorplan -site {site.getName()} -die_area {{{outline(0)}}} -core_area {{{outline(margin)}}}")
tcl("source $platform_dir/openRoad/make_tracks.tcl")
print(f"floorplan: {len(block.getRows())} rows inside the L")

# Insert end caps and taps along every row
tcl("tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell")

# Place pins by the data flow
placed, wall_pitch = pins.place_pins(block, (snapped_width, snapped_height, notch_width, notch_height))
for edge, count in placed.items():
    print(f"floorplan: {count} pins on the {edge} edge")
print(f"floorplan: notch wall pins every {wall_pitch} M4 tracks")

design.writeDb(output)
print(f"floorplan: wrote {output}")
