# ==========================================================================
# plant_floorplan.py  Planted floorplan faults in a database copy
# ==========================================================================

# Run by openroad -python from the project root, as
#   openroad -python -exit scripts/plant_floorplan.py CASE.json DB_IN DB_OUT
# The case's "plant" section names every fault.

import json
import pathlib
import sys

import odb
from openroad import Design, Tech

case_file, database, out = sys.argv[1:4]
plant = json.loads(pathlib.Path(case_file).read_text())["plant"]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def instance(name):
    found = block.findInst(name)
    if found is None:
        sys.exit(f"plant: no instance {name}")
    return found


# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

for move in plant.get("move_pins", []):
    bterm = block.findBTerm(move["pin"])
    if bterm is None:
        sys.exit(f"plant: no pin {move['pin']}")
    old = bterm.getBPins()[0]
    box = old.getBoxes()[0]
    layer = block.getTech().findLayer(move.get("layer", box.getTechLayer().getName()))
    shift = round(move.get("dy_um", 0.0) * dbu)
    corners = (box.xMin(), box.yMin() + shift, box.xMax(), box.yMax() + shift)
    odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, *corners)
    pin.setPlacementStatus("FIRM")
    print(f"plant: pin {move['pin']} on {layer.getName()}, moved {move.get('dy_um', 0.0)} um")

# --------------------------------------------------------------------------
# Reserved bands and outline
# --------------------------------------------------------------------------

if "remove_band" in plant:
    layer_name, index = plant["remove_band"]
    bands = sorted((obstruction for obstruction in block.getObstructions()
                    if obstruction.getBBox().getTechLayer().getName() == layer_name),
                   key=lambda obstruction: obstruction.getBBox().yMin())
    odb.dbObstruction.destroy(bands[index])
    print(f"plant: {layer_name} band {index} removed")

if "grow_die_um" in plant:
    grow = round(plant["grow_die_um"] * dbu)
    die = block.getDieArea()
    core = block.getCoreArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + grow, die.yMax()))
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() + grow, core.yMax()))
    print(f"plant: die and core {plant['grow_die_um']} um wider")

# --------------------------------------------------------------------------
# Supplies, flops and clock gates
# --------------------------------------------------------------------------

for name in plant.get("open_supply", []):
    for iterm in instance(name).getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            iterm.disconnect()
    print(f"plant: supply pins of {name} disconnected")

if "plain_flop" in plant:
    flop = odb.dbInst.create(block, db.findMaster("DFFHQNx1_ASAP7_75t_L"), plant["plain_flop"])
    core = block.getCoreArea()
    flop.setLocation((core.xMin() + core.xMax()) // 2, core.yMin())
    flop.setPlacementStatus("PLACED")
    for iterm in flop.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            iterm.connect(block.findNet(iterm.getMTerm().getName()))
    print(f"plant: plain flop {plant['plain_flop']}")

if "gate_off_scan" in plant:
    gate = instance(plant["gate_off_scan"])
    tie = odb.dbInst.create(block, db.findMaster("TIEHIx1_ASAP7_75t_L"), "planted_tie")
    tie.setLocation(*gate.getOrigin())
    tie.setPlacementStatus("PLACED")
    net = odb.dbNet.create(block, "planted_tie_net")
    tie.findITerm("H").connect(net)
    enable = gate.findITerm("SE")
    enable.disconnect()
    enable.connect(net)
    for iterm in tie.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            iterm.connect(block.findNet(iterm.getMTerm().getName()))
    print(f"plant: {plant['gate_off_scan']} SE on a tie")

if "open_output" in plant:
    port, driver = plant["open_output"]
    net = instance(driver).findITerm("QN").getNet()
    odb.dbBTerm.create(net, port).setIoType("OUTPUT")
    print(f"plant: output {port} on {net.getName()}, with no delay and no place")

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

if "sdc" in plant:
    source, target, lines = plant["sdc"]
    pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(source).read_text()
    header = f"# Planted copy of {source}, written by scripts/plant_floorplan.py\n"
    pathlib.Path(target).write_text(header + text + "\n# Planted\n" + "\n".join(lines) + "\n")
    print(f"plant: {target} from {source}, {len(lines)} lines added")

pathlib.Path(out).parent.mkdir(parents=True, exist_ok=True)
design.writeDb(out)
print(f"plant: {out} written")
