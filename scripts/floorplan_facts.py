# ==========================================================================
# floorplan_facts.py  Floorplan and scan facts of a database
# ==========================================================================

# Run by openroad -python from the project root, as
#   openroad -python -exit scripts/floorplan_facts.py BLOCK DATABASE OUT.json
# It measures only, and scripts/check_floorplan.py judges.

import json
import re
import sys

import odb
from openroad import Design, Tech

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF|ICG)")
SETTINGS = ("top", "sdc_func", "signal_layers", "clock_layers", "place_density")


def microns(value):
    return value / dbu


def rect(box):
    return [microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax())]


# --------------------------------------------------------------------------
# Database and block settings
# --------------------------------------------------------------------------

block_name, database, out = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()

settings = {}
design.evalTclString(f"source flow/{block_name}/config.tcl")
for name in SETTINGS:
    if design.evalTclString(f"info exists {name}") == "1":
        settings[name] = design.evalTclString(f"set {name}")

facts = {
    "block": block.getName(),
    "database": database,
    "settings": settings,
    "die": rect(block.getDieArea()),
    "core": rect(block.getCoreArea()),
    "manufacturing_grid": microns(db_tech.getManufacturingGrid()) if db_tech.hasManufacturingGrid() else None,
}

# --------------------------------------------------------------------------
# Rows and cells
# --------------------------------------------------------------------------

facts["rows"] = [rect(row.getBBox()) for row in block.getRows()]

cell_area = 0.0
tap_area = 0.0
cells = 0
unplaced = []
outside_core = []
core = block.getCoreArea()
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    area = microns(master.getWidth()) * microns(master.getHeight())
    if not inst.isPlaced():
        unplaced.append(inst.getName())
    if master.isBlock():
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        pin_x = sum((box.xMin() + box.xMax()) / 2 for box in pins) / max(len(pins), 1)
        pin_y = sum((box.yMin() + box.yMax()) / 2 for box in pins) / max(len(pins), 1)
        macros.append({
            "name": inst.getName(),
            "master": master.getName(),
            "orient": inst.getOrient(),
            "status": inst.getPlacementStatus(),
            "origin": [microns(value) for value in inst.getOrigin()],
            "box": rect(inst.getBBox()),
            "master_size": [microns(master.getWidth()), microns(master.getHeight())],
            "pin_centre": [microns(pin_x), microns(pin_y)],
        })
        continue
    if master.getName().startswith("TAPCELL"):
        tap_area += area
    else:
        cell_area += area
        cells += 1
    # Global placement leaves cells off the site grid, so centres are taken.
    box = inst.getBBox()
    if inst.isPlaced() and not core.intersects(odb.Point((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)):
        outside_core.append(inst.getName())

facts.update({
    "cells": cells,
    "cell_area": cell_area,
    "tap_area": tap_area,
    "macros": macros,
    "unplaced": unplaced,
    "outside_core": outside_core,
})

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

pins = {}
for bterm in block.getBTerms():
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append([box.getTechLayer().getName()] + rect(box))
    pins[bterm.getName()] = {
        "direction": bterm.getIoType(),
        "type": bterm.getSigType(),
        "status": bterm.getFirstPinPlacementStatus(),
        "boxes": boxes,
    }
facts["pins"] = pins

# --------------------------------------------------------------------------
# Blockages, supply wires and tracks
# --------------------------------------------------------------------------

facts["routing_blockages"] = [[obstruction.getBBox().getTechLayer().getName()] + rect(obstruction.getBBox())
                              for obstruction in block.getObstructions()]
facts["placement_blockages"] = [rect(blockage.getBBox()) + [blockage.isSoft()]
                                for blockage in block.getBlockages()]

supply_wires = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    layers = supply_wires.setdefault(net.getName(), {})
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                layers.setdefault(box.getTechLayer().getName(), []).append(rect(box))
facts["supply_wires"] = supply_wires

tracks = {}
for grid in block.getTrackGrids():
    layer = grid.getTechLayer()
    tracks[layer.getName()] = {
        "direction": layer.getDirection(),
        "y": [microns(value) for value in grid.getGridY()],
        "x_count": len(grid.getGridX()),
    }
facts["tracks"] = tracks

# --------------------------------------------------------------------------
# Supply pins of every instance
# --------------------------------------------------------------------------

supply_faults = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getMTerm().getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None:
            supply_faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} unconnected")
        elif net.getSigType() != kind:
            supply_faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} on {net.getName()}")
facts["supply_faults"] = supply_faults

# --------------------------------------------------------------------------
# Registers, clock gates and their scan nets
# --------------------------------------------------------------------------

def driver(net, inverted=False, depth=0):
    """Source of a net through buffers and inverters, with its polarity."""
    if net is None:
        return {"kind": "none", "name": None, "inverted": inverted}
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return {"kind": "port", "name": bterm.getName(), "inverted": inverted}
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if depth < 64 and re.match(r"^(BUF|HB\dx|INV)", master):
            source = next(term for term in inst.getITerms() if term.isInputSignal())
            return driver(source.getNet(), inverted ^ master.startswith("INV"), depth + 1)
        if master.startswith("TIE"):
            return {"kind": "tie", "name": inst.getName(), "inverted": inverted}
        return {"kind": "cell", "name": f"{inst.getName()}/{iterm.getMTerm().getName()}",
                "master": master, "inverted": inverted}
    return {"kind": "none", "name": net.getName(), "inverted": inverted}


registers = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not SEQUENTIAL.match(master):
        continue
    entry = {"name": inst.getName(), "master": master}
    for pin in ("SE", "SI"):
        iterm = inst.findITerm(pin)
        if iterm is not None:
            entry[pin] = driver(iterm.getNet())
    registers.append(entry)
facts["registers"] = registers

scan_outputs = {}
for name, pin in pins.items():
    if name.startswith("scan_out") and pin["direction"] == "OUTPUT":
        scan_outputs[name] = driver(block.findBTerm(name).getNet())
facts["scan_outputs"] = scan_outputs

with open(out, "w") as handle:
    json.dump(facts, handle)
print(f"floorplan facts: {len(registers)} registers, {len(macros)} macros, {len(pins)} pins in {out}")
