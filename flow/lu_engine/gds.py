# ==========================================================================
# gds.py  lu_engine GDS with the cells and the tile merged
# ==========================================================================

import re
import sys

import pya

# Variables from klayout -rd: design_name, in_def, tech_file, lef_files,
# cell_gds, block_gds, allow_empty, out_file

# --------------------------------------------------------------------------
# DEF with the platform layer map
# --------------------------------------------------------------------------

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name)

# Cells from the DEF hold their LEF shapes only and are emptied, so the
# GDS read next fills them. Vias keep the shapes that the DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# --------------------------------------------------------------------------
# Cell and block layouts
# --------------------------------------------------------------------------

for name in cell_gds.split():
    layout.read(name)

# The tile GDS holds its own copies of the kit cells. It is read into a
# layout of its own, and the tile's placeholder takes its shapes and its
# instances, each mapped by name onto the cell already read, so each kit
# cell is defined once. A via cell whose name is taken by a via of other
# shapes is copied under a name of its own.
def same_shapes(first_layout, first, second_layout, second):
    for index in second_layout.layer_indexes():
        info = second_layout.get_info(index)
        mine = first_layout.find_layer(info)
        theirs = pya.Region(second.begin_shapes_rec(index))
        ours = pya.Region() if mine is None else pya.Region(first.begin_shapes_rec(mine))
        if not (ours ^ theirs).is_empty():
            return False
    return True


for name in block_gds.split():
    block_layout = pya.Layout()
    block_layout.read(name)
    for block in block_layout.top_cells():
        target = layout.cell(block.name)
        if target is None:
            continue
        for index in block_layout.layer_indexes():
            target.shapes(layout.layer(block_layout.get_info(index))).insert(block.shapes(index))
        mapping = {}
        for instance in block.each_inst():
            child = block_layout.cell(instance.cell_index)
            if child.cell_index() not in mapping:
                existing = layout.cell(child.name)
                if existing is None or not same_shapes(layout, existing, block_layout, child):
                    existing = layout.create_cell(child.name if existing is None else f"{block.name}_{child.name}")
                    existing.copy_tree(child)
                mapping[child.cell_index()] = existing.cell_index()
            array = instance.cell_inst.dup()
            array.cell_index = mapping[child.cell_index()]
            target.insert(array)

# --------------------------------------------------------------------------
# Top only, cells kept as instances
# --------------------------------------------------------------------------

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design_name).copy_tree(top)

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"gds: error, {cell.name} has no layout")
            errors += 1
for cell in result.top_cells():
    if cell.name != design_name:
        print(f"gds: error, orphan cell {cell.name}")
        errors += 1

# No time stamp, so that two writes of one DEF give the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
print(f"gds: {out_file} written with {result.cells()} cells")
sys.exit(1 if errors else 0)
