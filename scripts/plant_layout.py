# ==========================================================================
# plant_layout.py  Planted layout faults in a database copy
# ==========================================================================

# Run by openroad -python from the project root, as
#   openroad -python -exit scripts/plant_layout.py CASE.json LEVEL DB_IN DB_OUT
# LEVEL picks the "tile" or "engine" part of the case's "plant" section.

import json
import pathlib
import sys

import odb
from openroad import Design, Tech

case_file, level, database, out = sys.argv[1:5]
plant = json.loads(pathlib.Path(case_file).read_text())["plant"][level]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def instance(name):
    found = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if found is None:
        sys.exit(f"plant: no instance {name}")
    return found


def add_wire(name, layer_name, points):
    layer = block.getTech().findLayer(layer_name)
    net = odb.dbNet.create(block, name)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(layer, "ROUTED")
    for x, y in points:
        encoder.addPoint(round(x * dbu), round(y * dbu))
    encoder.end()
    print(f"plant: {layer_name} wire {name} through {points}")


# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# LVT cells take their SLVT twins in name order until the share is reached.
if "slvt_share_pct" in plant:
    logic = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    target = plant["slvt_share_pct"] * len(logic) / 100.0
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    for inst in sorted(logic, key=lambda inst: inst.getName()):
        if slvt >= target:
            break
        name = inst.getMaster().getName()
        if name.endswith("_L"):
            twin = db.findMaster(name[:-2] + "_SL")
            if twin is not None:
                inst.swapMaster(twin)
                slvt += 1
    print(f"plant: {slvt} of {len(logic)} cells SLVT")

for move in plant.get("move", []):
    inst = instance(move["instance"])
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    x, y = inst.getLocation()
    inst.setLocation(x + round(move.get("dx_um", 0.0) * dbu), y + round(move.get("dy_um", 0.0) * dbu))
    inst.setPlacementStatus(status)
    print(f"plant: {move['instance']} moved by {move.get('dx_um', 0.0)}, {move.get('dy_um', 0.0)} um")

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

if "grow_die_um" in plant:
    grow = round(plant["grow_die_um"] * dbu)
    die = block.getDieArea()
    core = block.getCoreArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + grow, die.yMax()))
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() + grow, core.yMax()))
    print(f"plant: die and core {plant['grow_die_um']} um wider")

# --------------------------------------------------------------------------
# Wires
# --------------------------------------------------------------------------

# A wire across the middle of one reserved band of the tile
if "band_wire" in plant:
    layer_name, index = plant["band_wire"]
    bands = sorted((obstruction.getBBox() for obstruction in block.getObstructions()
                    if obstruction.getBBox().getTechLayer().getName() == layer_name), key=lambda box: box.yMin())
    band = bands[index]
    y = (band.yMin() + band.yMax()) / 2 / dbu
    add_wire("planted_band_net", layer_name, [(band.xMin() / dbu + 2.0, y), (band.xMax() / dbu - 2.0, y)])

# A wire over a tile, offset from its lower edge
if "tile_wire" in plant:
    layer_name, name, offset = plant["tile_wire"]
    box = instance(name).getBBox()
    y = box.yMin() / dbu + offset
    add_wire("planted_tile_net", layer_name, [(box.xMin() / dbu + 1.0, y), (box.xMax() / dbu - 1.0, y)])

pathlib.Path(out).parent.mkdir(parents=True, exist_ok=True)
design.writeDb(out)
print(f"plant: {out} written")
