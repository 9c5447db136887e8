# Top GDS from the final DEF, the kit's cells and the tile's GDS
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "eec_top"
tile_name = "eec_tile"
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "R", "SL")]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")] + \
    [os.path.abspath(tile_lef)]

# Read the DEF with absolute LEF paths
# The kit's technology file names its LEF relative to the DEF, and a missing LEF only drops vias with a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(top_name)
print(f"stream: read {in_def}, {len(lef_files)} LEF files")

# Replace the LEF abstracts by the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
kit_cells = set()
for path in cell_gds:
    kit = pya.Layout()
    kit.read(path)
    kit_cells |= {cell.name for cell in kit.each_cell()}
    layout.read(path)

# Put the tile's own layout in its cell
# The tile's vias and other cells of its own are renamed under the tile's name, since the top's DEF
# may define vias of the same names with other shapes. The tile's copies of kit cells are emptied, so
# that its instances land on the top's copies when the cells merge by name.
tile_layout = pya.Layout()
tile_layout.read(tile_gds)
tile_top = tile_layout.cell(tile_name)
if tile_top is None or layout.cell(tile_name) is None:
    print(f"stream: ERROR {tile_name} is missing from {tile_gds} or from {in_def}")
    sys.exit(1)
renamed = 0
for cell in list(tile_layout.each_cell()):
    if cell.cell_index() == tile_top.cell_index():
        continue
    if cell.name in kit_cells:
        cell.clear()
    else:
        tile_layout.rename_cell(cell.cell_index(), f"{tile_name}_{cell.name}")
        renamed += 1
staged = out_gds + ".tile.gds"
tile_layout.write(staged)
layout.read(staged)
os.remove(staged)
print(f"stream: merged {tile_gds}, {renamed} cells of the tile's own renamed")

# Keep the top cell's tree only
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)

# Check that every cell has a layout
empty = [cell.name for cell in output.each_cell() if cell.is_empty()]
orphans = [cell.name for cell in output.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
for name in empty:
    print(f"stream: ERROR {name} has no layout")
for name in orphans:
    print(f"stream: ERROR {name} is an orphan cell")
if empty or orphans:
    sys.exit(1)

# Write no time stamps, so that streaming the same DEF again gives the same bytes, which
# sign-off's record of the layout names
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
output.write(out_gds, save_options)
print(f"stream: wrote {out_gds} with {output.cells()} cells")
