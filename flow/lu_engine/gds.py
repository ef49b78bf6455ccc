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

# The tile GDS holds its own copies of the kit cells. It is read with its
# clashing names renamed, and every renamed kit cell is then swapped back
# for the copy already read, so each kit cell is defined once. Vias keep
# their own copies, since a name alone does not fix their shapes.
known = {cell.name for cell in layout.each_cell()}
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.RenameCell
for name in block_gds.split():
    before = {cell.cell_index() for cell in layout.each_cell()}
    layout.read(name, block_options)
    for cell in list(layout.each_cell()):
        if cell.cell_index() in before:
            continue
        match = re.fullmatch(r"(.+)\$\d+", cell.name)
        if not match or match.group(1) not in known or match.group(1).startswith("VIA_"):
            continue
        original = layout.cell(match.group(1))
        if original.is_empty() and original.child_cells() == 0:
            # The block itself: its placeholder from the DEF takes the content.
            original.copy_shapes(cell)
            original.copy_instances(cell)
        for parent in list(cell.each_parent_inst()):
            parent.inst().cell_index = original.cell_index()
        layout.delete_cell(cell.cell_index())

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

result.write(out_file)
print(f"gds: {out_file} written with {result.cells()} cells")
sys.exit(1 if errors else 0)
