# Stream a routed layout

import re
import sys

import pya

# Take the settings that klayout -rd gives
lef_files = lefs.split()
cell_files = cells.split()
allowed_empty = re.compile(globals().get("black_boxes") or "^$")

# Read the DEF with the technology's layer map and LEF files named here, since
# the technology's own LEF paths count from the DEF's folder
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design_def, options)
print(f"gds: read {design_def} with {len(lef_files)} LEF files")

# Empty the cells made from LEF abstracts, then fill them from the kit's layouts
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_files:
    layout.read(path)
    print(f"gds: merged {path}")

# Draw each pin shape of the top cell on its metal's drawing datatype too, so
# that the metal exists for the DRC deck and for wires of a parent that land
# on the part of a pin that no routed wire covers
top_cell = layout.cell(top_index)
pins = [info for info in layout.layer_infos() if info.datatype == 251]
for info in pins:
    drawn = layout.layer(info.layer, 0)
    region = pya.Region(top_cell.shapes(layout.layer(info)))
    top_cell.shapes(drawn).insert(region)
print(f"gds: pin shapes drawn on {len(pins)} metal layers")

# Keep the top and what it uses, and refuse cells left without a layout
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
faults = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed_empty.search(cell.name):
            print(f"gds: {cell.name} stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            faults += 1
# Write without time stamps, so that the same layout streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"gds: wrote {out}, {faults} faults")
sys.exit(1 if faults else 0)
