# ==========================================================================
# layout_facts.py  Cell, outline, wire and register facts of a database
# ==========================================================================

# Run by openroad -python from the project root, as
#   openroad -python -exit scripts/layout_facts.py GROUPS DATABASE OUT.json
# GROUPS is a comma list of cells, outline, macros, layer:NAME and slices.
# It measures only, and the check scripts judge.

import json
import re
import sys

import odb
from openroad import Design, Tech

PHYSICAL_NAME = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPE = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
SLICE = re.compile(r"^u_pe_\d_\d/(a_data_q|a_tag_q|b_data_q|b_tag_q|acc0_q|acc1_q|drain0_q|drain1_q)\[\d+\]$")

groups, database, out = sys.argv[1].split(","), sys.argv[2], sys.argv[3]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def rect(box):
    return [microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax())]


def kind(master):
    if master.isBlock():
        return "macro"
    if master.getName().startswith("TAPCELL") or master.getType() == "CORE_WELLTAP":
        return "tap"
    if PHYSICAL_NAME.match(master.getName()) or master.isFiller() or master.getType() in PHYSICAL_TYPE:
        return "physical"
    return "logic"


facts = {"block": block.getName(), "database": database, "die": rect(block.getDieArea()),
         "core": rect(block.getCoreArea())}

# --------------------------------------------------------------------------
# Cells by master
# --------------------------------------------------------------------------

if "cells" in groups or "outline" in groups:
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = masters.setdefault(master.getName(), {
            "kind": kind(master), "count": 0,
            "area": microns(master.getWidth()) * microns(master.getHeight())})
        entry["count"] += 1
    facts["masters"] = masters

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

if "macros" in groups:
    facts["macros"] = [{"name": inst.getName(), "master": inst.getMaster().getName(), "orient": inst.getOrient(),
                        "status": inst.getPlacementStatus(), "box": rect(inst.getBBox()),
                        "origin": [microns(value) for value in inst.getOrigin()]}
                       for inst in block.getInsts() if inst.getMaster().isBlock()]

# --------------------------------------------------------------------------
# Shapes on one layer
# --------------------------------------------------------------------------

def via_boxes(via, x, y, layer_name):
    """Boxes of a block or technology via on one layer, placed at x, y."""
    found = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == layer_name:
            found.append([microns(x + box.xMin()), microns(y + box.yMin()),
                          microns(x + box.xMax()), microns(y + box.yMax())])
    return found


def via_layers(via):
    return {box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer() is not None}


def wire_shapes(net, layer_name, shapes):
    """Decodes a routed net into segments and via boxes on one layer.

    A path segment ends half a width beyond each point, the default
    extension, unless the point gives its own.
    """
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    width = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth() if layer is not None else 0
            point = None
        elif opcode == odb.dbWireDecoder.RULE:
            rule = decoder.getRule()
            if rule is not None:
                width = rule.getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            values = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            x, y = values[0], values[1]
            extension = values[2] if len(values) > 2 else width // 2
            if point is not None and layer is not None and layer.getName() == layer_name and (x, y) != point[:2]:
                half = width // 2
                ends = sorted([point, (x, y, extension)])
                (x0, y0, e0), (x1, y1, e1) = ends
                if x0 == x1:
                    box = [x0 - half, y0 - e0, x0 + half, y1 + e1]
                else:
                    box = [x0 - e0, y0 - half, x1 + e1, y0 + half]
                shapes.append({"net": net.getName(), "kind": "segment", "box": [microns(value) for value in box]})
            point = (x, y, extension)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            if point is not None:
                for box in via_boxes(via, point[0], point[1], layer_name):
                    shapes.append({"net": net.getName(), "kind": "via", "box": box})
            # The path goes on from the via on its other layer.
            names = via_layers(via)
            if layer is not None:
                other = [block.getTech().findLayer(name) for name in names
                         if name != layer.getName() and block.getTech().findLayer(name).getType() == "ROUTING"]
                if other:
                    layer = other[0]
                    width = layer.getWidth()
                    if point is not None:
                        point = (point[0], point[1], width // 2)
        elif opcode == odb.dbWireDecoder.RECT:
            if point is not None and layer is not None and layer.getName() == layer_name:
                # The Python binding cannot return a patch's own offsets, so
                # the patch is taken as a square of twice the wire width
                # around its point, larger than any patch the router writes.
                offsets = (-width, -width, width, width)
                shapes.append({"net": net.getName(), "kind": "patch",
                               "box": [microns(point[0] + offsets[0]), microns(point[1] + offsets[1]),
                                       microns(point[0] + offsets[2]), microns(point[1] + offsets[3])]})


for group in groups:
    if not group.startswith("layer:"):
        continue
    layer_name = group.split(":", 1)[1]
    layer = block.getTech().findLayer(layer_name)
    if layer is None:
        sys.exit(f"layout facts: no layer {layer_name}")
    shapes = []
    for net in block.getNets():
        wire_shapes(net, layer_name, shapes)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for via_box in via_boxes(via, x, y, layer_name):
                        shapes.append({"net": net.getName(), "kind": "special via", "box": via_box})
                elif box.getTechLayer().getName() == layer_name:
                    shapes.append({"net": net.getName(), "kind": "special", "box": rect(box)})
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                    shapes.append({"net": bterm.getName(), "kind": "pin", "box": rect(box)})

    tracks = []
    for grid in block.getTrackGrids():
        if grid.getTechLayer().getName() == layer_name:
            tracks = [microns(value) for value in
                      (grid.getGridY() if layer.getDirection() == "HORIZONTAL" else grid.getGridX())]
    facts[f"layer:{layer_name}"] = {
        "direction": layer.getDirection(),
        "width": microns(layer.getWidth()),
        "tracks": tracks,
        "blockages": [rect(obstruction.getBBox()) for obstruction in block.getObstructions()
                      if obstruction.getBBox().getTechLayer() is not None
                      and obstruction.getBBox().getTechLayer().getName() == layer_name],
        "shapes": shapes,
    }

# --------------------------------------------------------------------------
# Slice registers
# --------------------------------------------------------------------------

if "slices" in groups:
    registers = {}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if SLICE.match(name):
            registers[name] = {"master": inst.getMaster().getName(), "status": inst.getPlacementStatus(),
                               "location": [microns(value) for value in inst.getLocation()]}
    facts["slices"] = registers

with open(out, "w") as handle:
    json.dump(facts, handle)
print(f"layout facts: {', '.join(groups)} of {block.getName()} in {out}")
