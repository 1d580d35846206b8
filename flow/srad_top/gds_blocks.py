# Merge hardened blocks into a streamed top

import re
import sys

import pya

# Take the settings that klayout -rd gives
block_files = blocks.split()
allowed_empty = re.compile(black_boxes)

layout = pya.Layout()
layout.read(top_gds)
print(f"gds: read {top_gds}")

# Fill each cell that the top left empty, or lacks, from a block's own
# layout, deepest first. Cells that already have a layout, such as the kit's
# cells and vias of the same name, are kept, so that no shape is doubled.
for path in block_files:
    block = pya.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-12:
        print(f"gds: ERROR {path} has a database unit of {block.dbu}, the top {layout.dbu}")
        sys.exit(1)
    mapped = {}
    filled = 0
    for index in block.each_cell_bottom_up():
        source = block.cell(index)
        target = layout.cell(source.name)
        if target is not None and not target.is_empty():
            mapped[index] = target.cell_index()
            continue
        if target is None:
            target = layout.create_cell(source.name)
        for layer in block.layer_indexes():
            target.shapes(layout.layer(block.get_info(layer))).insert(source.shapes(layer))
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[instance.cell_index]
            target.insert(array)
        mapped[index] = target.cell_index()
        filled += 1
    print(f"gds: merged {path}, {filled} cells filled from it")

# Refuse cells left without a layout
faults = 0
for cell in layout.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed_empty.search(cell.name):
            print(f"gds: {cell.name} stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            faults += 1

# Write without time stamps, so that the same layout streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"gds: wrote {out}, {faults} faults")
sys.exit(1 if faults else 0)
