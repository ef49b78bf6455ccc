# ==========================================================================
# spare_room.py  Routing use around the spare groups
# ==========================================================================

import collections
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Halo around each group's cells, in um
halo = 5.0
layers = ("M2", "M3", "M4", "M5")
bucket = 10 * dbu

# --------------------------------------------------------------------------
# Group boxes
# --------------------------------------------------------------------------

boxes = {}
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    group = name.split("_")[1]
    box = inst.getBBox()
    low_x, low_y, high_x, high_y = boxes.get(group, (1 << 40, 1 << 40, -(1 << 40), -(1 << 40)))
    boxes[group] = (min(low_x, box.xMin()), min(low_y, box.yMin()), max(high_x, box.xMax()), max(high_y, box.yMax()))
if not boxes:
    sys.exit("spare room: no spare_* cells in " + os.environ["DB_IN"])
margin = int(halo * dbu)
boxes = {group: (x0 - margin, y0 - margin, x1 + margin, y1 + margin) for group, (x0, y0, x1, y1) in boxes.items()}

index = collections.defaultdict(list)
for group, (x0, y0, x1, y1) in boxes.items():
    for column in range(x0 // bucket, x1 // bucket + 1):
        for row in range(y0 // bucket, y1 // bucket + 1):
            index[(column, row)].append(group)

# --------------------------------------------------------------------------
# Global route use by gcell and layer
# --------------------------------------------------------------------------

# Each guide of the global route covers a run of gcells on one layer, and
# one net on a gcell takes one track of it.
grid = block.getGCellGrid()
if grid is None:
    sys.exit("spare room: no global route in " + os.environ["DB_IN"])
lines_x = grid.getGridX()
lines_y = grid.getGridY()
gcell = lines_x[1] - lines_x[0]
use = collections.Counter()
guides = 0
for net in block.getNets():
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        if layer not in layers:
            continue
        guides += 1
        box = guide.getBox()
        for column in range(box.xMin() // gcell, (box.xMax() - 1) // gcell + 1):
            for row in range(box.yMin() // gcell, (box.yMax() - 1) // gcell + 1):
                use[(layer, column, row)] += 1
if guides == 0:
    sys.exit("spare room: no global route guides in " + os.environ["DB_IN"])

tech_db = block.getDataBase().getTech()
tracks = {layer: gcell / tech_db.findLayer(layer).getPitch() for layer in layers}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def shares(x0, y0, x1, y1):
    figures = []
    for layer in layers:
        cells = [use[(layer, column, row)] / tracks[layer]
                 for column in range(x0 // gcell, (x1 - 1) // gcell + 1)
                 for row in range(y0 // gcell, (y1 - 1) // gcell + 1)]
        figures.append((sum(cells) / len(cells), max(cells)))
    return figures

out = os.environ["OUT"]
core = block.getCoreArea()
with open(out, "w") as handle:
    handle.write(f"# global route use in each spare group's box (its cells and {halo:.0f} um around), nets a gcell "
                 f"over the layer's tracks a gcell, mean and peak in %, written by flow/lu_engine/spare_room.py "
                 f"from {os.path.basename(os.environ['DB_IN'])}\n")
    handle.write(f"{'group':<6}  {'box_um':>13}  " + "  ".join(f"{layer + ' mean':>8}  {layer + ' peak':>8}"
                                                         for layer in layers) + "\n")
    rows = {"core": shares(core.xMin(), core.yMin(), core.xMax(), core.yMax())}
    for group in sorted(boxes):
        rows[group] = shares(*boxes[group])
    worst = [max(rows[group][index][1] for group in boxes) for index in range(len(layers))]
    for group, figures in rows.items():
        size = "whole core" if group == "core" else \
            "{:.1f}x{:.1f}".format((boxes[group][2] - boxes[group][0]) / dbu, (boxes[group][3] - boxes[group][1]) / dbu)
        handle.write(f"{group:<6}  {size:>13}  " + "  ".join(f"{100 * mean:8.1f}  {100 * peak:8.1f}"
                                                            for mean, peak in figures) + "\n")
    handle.write(f"{'worst':<6}  {'peak':>13}  " + "  ".join(f"{'':8}  {100 * peak:8.1f}" for peak in worst) + "\n")
print(f"spare room: {len(boxes)} groups, {guides} guides, written to {out}")
