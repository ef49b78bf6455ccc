#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py  Floorplan and scan targets of a placed block
# ==========================================================================

import argparse
import fnmatch
import json
import os
import pathlib
import re
import subprocess
import sys
import tomllib

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# Pairs are a target and its tolerance. Utilization counts cells and taps
# over the core, aspect is die width over height less one, and the M6
# reservation is the band height over the die height. The placed tile is
# held to 58% less the back end's growth of 10% (flow/lu_tile/floorplan.tcl),
# so that it lands at 58% once routed.
TILE = {
    "utilization_pct":       (round(58.0 / 1.10, 1), 1.0),
    "aspect_pct":            (0.0, 2.0),
    "reserved_layer":        "M6",
    "reserved_pct":          (100.0 / 3, 2.0),
    "band_spacing_pct":      2.0,
    "routing_layers":        ("M1", "M6"),
    "synchroniser_stages":   0,
    "pins_complete":         True,
}

ENGINE = {
    "tile_master":           "lu_tile",
    "tile_grid":             (4, 4),
    "tile_orient":           "R0",
    "channel_max_um":        12.0,
    "sram_master":           "fakeram7_256x256",
    "srams":                 8,
    "sram_orient":           "R0",
    "sram_pin_side":         "west",
    "sram_channel_um":       (8.0, 1.0),
    "sram_edge_um":          1.0,
    "routing_layers":        ("M1", "M7"),
    "mesh_layers":           ("M8", "M9"),
    "mesh_span_pct":         90.0,
    "synchroniser_stages":   None,
    "pins_complete":         False,
}

# Port sides and layers. A layer of None leaves the layer free.
TILE_PINS = [
    # ports          edge      layer
    ("a_in_*",       "west",   "M4"),
    ("a_out_*",      "east",   "M4"),
    ("b_in_*",       "north",  "M5"),
    ("b_out_*",      "south",  "M5"),
    ("d_in_*",       "north",  "M5"),
    ("d_out_*",      "south",  "M5"),
    ("col_ctrl*",    "north",  None),
    ("clk",          "north",  None),
    ("rst",          "north",  None),
    ("scan_en",      "north",  None),
    ("test_mode",    "north",  None),
    ("scan_in*",     "north",  None),
    ("scan_out*",    "south",  None),
]

ENGINE_PINS = [
    # ports          edge      layer
    ("ld_*",         "south",  None),
    ("st_*",         "south",  None),
    ("ring_*",       "west",   None),
]

# Buses matched bit for bit on opposite edges
TILE_MATCHED = [
    # entering       leaving
    ("a_in_",        "a_out_"),
    ("b_in_",        "b_out_"),
    ("d_in_",        "d_out_"),
]

SCAN_FLOP = "SDFH*"
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
# Reset synchronisers clear asynchronously, and no ASAP7 scan flop has an
# asynchronous clear, so both of their stages stay plain flops.
RESET_SYNCHRONISER = re.compile(r"u_sync_[a-z_]*reset[/.]stage_q")
SYNCHRONISER_FIRST_STAGE = re.compile(r"sync[^/.]*[/.]stage_q\\?\[0\\?\]$")
MATCH_TOLERANCE_UM = 0.001
LISTED_ITEMS = 12

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

results = []


def judge(check, passed, figure, items=()):
    results.append({"check": check, "verdict": "pass" if passed else "FAIL",
                    "figure": figure, "items": list(items)})


def note(check, figure):
    results.append({"check": check, "verdict": "not judged", "figure": figure, "items": []})


def within(value, target):
    centre, tolerance = target
    return abs(value - centre) <= tolerance + 1e-9


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# --------------------------------------------------------------------------
# Measurement sessions
# --------------------------------------------------------------------------

class SessionError(Exception):
    pass


def openroad(arguments, log, environment=None):
    threads = os.environ.get("THREADS", "4")
    command = [os.environ.get("OPENROAD", "openroad"), "-no_splash", "-exit", "-threads", threads] + arguments
    process = subprocess.run(command, capture_output=True, text=True,
                             env=dict(os.environ, **(environment or {})))
    log.write_text(process.stdout + process.stderr)
    if process.returncode != 0:
        raise SessionError(f"{' '.join(command)} failed with status {process.returncode}, log {log}")
    return process.stdout


def mode_constraints(block, settings):
    if "modes" in settings:
        return settings["modes"]
    configuration = pathlib.Path(f"signoff/{block}.toml")
    if configuration.is_file():
        with configuration.open("rb") as handle:
            modes = tomllib.load(handle).get("mode", [])
        if modes:
            return {mode["name"]: mode["sdc"] for mode in modes}
    return {"func": [settings["sdc_func"]]}


# --------------------------------------------------------------------------
# Utilization, outline and keep-outs
# --------------------------------------------------------------------------

def check_outline(facts, targets):
    core = facts["core"]
    die = facts["die"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    if "utilization_pct" in targets:
        utilization = 100.0 * (facts["cell_area"] + facts["tap_area"]) / core_area
        target = targets["utilization_pct"]
        judge("utilization", within(utilization, target),
              f"{utilization:.2f}% of {core_area:.1f} um2 in cells and taps ({target[0]:g} +- {target[1]:g})")

    if "aspect_pct" in targets:
        width = die[2] - die[0]
        height = die[3] - die[1]
        aspect = 100.0 * (width / height - 1.0)
        target = targets["aspect_pct"]
        judge("aspect", within(aspect, target),
              f"die {width:.3f} x {height:.3f} um, {aspect:+.2f}% (within {target[1]:g}%)")

    outside = facts["outside_core"]
    judge("core keep-out", not outside and not facts["unplaced"],
          f"{len(facts['unplaced'])} unplaced, {len(outside)} cell centres outside the core",
          [f"{name} unplaced" for name in facts["unplaced"]] + [f"{name} outside the core" for name in outside])


def reserved_bands(facts, layer):
    bands = sorted([box[2], box[4], box[1], box[3]] for box in facts["routing_blockages"] if box[0] == layer)
    merged = []
    for low, high, left, right in bands:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
            merged[-1][2] = min(merged[-1][2], left)
            merged[-1][3] = max(merged[-1][3], right)
        else:
            merged.append([low, high, left, right])
    return merged


def check_reservation(facts, targets):
    layer = targets["reserved_layer"]
    die = facts["die"]
    height = die[3] - die[1]
    bands = reserved_bands(facts, layer)
    if not bands:
        judge("reservation", False, f"no routing blockage on {layer}")
        return

    share = 100.0 * sum(high - low for low, high, _, _ in bands) / height
    track_ys = facts["tracks"].get(layer, {}).get("y", [])
    covered = sum(1 for y in track_ys if any(low <= y <= high for low, high, _, _ in bands))
    track_share = 100.0 * covered / len(track_ys) if track_ys else 0.0
    items = []

    # Even spacing: every band centre within tolerance of an even pattern
    # over the die height, and every band across the whole width.
    pitch = height / len(bands)
    for index, (low, high, left, right) in enumerate(bands):
        offset = 100.0 * abs((low + high) / 2 - die[1] - (index + 0.5) * pitch) / height
        if offset > targets["band_spacing_pct"]:
            items.append(f"band {index} at {low:.3f}-{high:.3f} um is {offset:.2f} points off even spacing")
        if left > die[0] or right < die[2]:
            items.append(f"band {index} spans x {left:.3f}-{right:.3f} um, not the die width")
    target = targets["reserved_pct"]
    if not within(share, target):
        items.append(f"bands cover {share:.2f}% of the height")
    if not within(track_share, target):
        items.append(f"bands cover {track_share:.2f}% of the {layer} tracks")

    judge("reservation", not items,
          f"{len(bands)} {layer} bands, {share:.2f}% of the height, {covered} of {len(track_ys)} tracks"
          f" ({target[0]:.1f} +- {target[1]:g})", items)

    # Supply straps and pins of the block keep out of the bands.
    intruders = []
    for net, layers in facts["supply_wires"].items():
        for box in layers.get(layer, []):
            if any(box[1] < high and box[3] > low for low, high, _, _ in bands):
                intruders.append(f"{net} {layer} wire at y {box[1]:.3f}-{box[3]:.3f} um")
    for name, pin in facts["pins"].items():
        for box in pin["boxes"]:
            if box[0] == layer and any(box[2] < high and box[4] > low for low, high, _, _ in bands):
                intruders.append(f"pin {name} at y {box[2]:.3f}-{box[4]:.3f} um")
    judge("band keep-out", not intruders, f"{len(intruders)} {layer} shapes in the bands", intruders)


# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

def pin_edge(box, die):
    edges = []
    if box[1] <= die[0] + 1e-6:
        edges.append("west")
    if box[3] >= die[2] - 1e-6:
        edges.append("east")
    if box[2] <= die[1] + 1e-6:
        edges.append("south")
    if box[4] >= die[3] - 1e-6:
        edges.append("north")
    return edges


def bus_bits(pins, prefix):
    buses = {}
    for name in pins:
        match = re.fullmatch(re.escape(prefix) + r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = name
    return buses


def centre(pin):
    box = pin["boxes"][0]
    return ((box[1] + box[3]) / 2, (box[2] + box[4]) / 2)


def check_pins(facts, table, matched, complete):
    die = facts["die"]
    pins = {name: pin for name, pin in facts["pins"].items() if pin["type"] == "SIGNAL"}
    items = []
    planned = 0
    for name, pin in sorted(pins.items()):
        rule = next((row for row in table if fnmatch.fnmatchcase(name, row[0])), None)
        if rule is None:
            if complete:
                items.append(f"{name} is in no row of the pin table")
            continue
        planned += 1
        if not pin["boxes"] or pin["status"] == "NONE":
            items.append(f"{name} is not placed")
            continue
        _, edge, layer = rule
        for box in pin["boxes"]:
            if edge not in pin_edge(box, die):
                items.append(f"{name} at ({box[1]:.3f}, {box[2]:.3f}) is not on the {edge} edge")
            if layer is not None and box[0] != layer:
                items.append(f"{name} is on {box[0]}, not {layer}")
    judge("pin sides", not items, f"{planned} signal pins held to the pin table", items)
    if not matched:
        return

    # Opposite pins at equal heights or offsets, and every bus in bit order.
    items = []
    pairs = 0
    for entering, leaving in matched:
        inputs = bus_bits(pins, entering)
        outputs = bus_bits(pins, leaving)
        for bus in sorted(set(inputs) | set(outputs)):
            if sorted(inputs.get(bus, {})) != sorted(outputs.get(bus, {})):
                items.append(f"{entering}{bus} and {leaving}{bus} differ in their bits")
                continue
            along = None
            for bit in sorted(inputs[bus]):
                first = pins[inputs[bus][bit]]
                second = pins[outputs[bus][bit]]
                if not first["boxes"] or not second["boxes"]:
                    continue
                entry, exit = centre(first), centre(second)
                across = 0 if abs(entry[0] - exit[0]) > abs(entry[1] - exit[1]) else 1
                along = 1 - across
                offset = abs(entry[along] - exit[along])
                if offset > MATCH_TOLERANCE_UM:
                    items.append(f"{inputs[bus][bit]} and {outputs[bus][bit]} are {offset:.3f} um apart along the edge")
                pairs += 1
            if along is None:
                continue
            places = [centre(pins[inputs[bus][bit]])[along] for bit in sorted(inputs[bus])
                      if pins[inputs[bus][bit]]["boxes"]]
            steps = [second - first for first, second in zip(places, places[1:])]
            if not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
                items.append(f"{entering}{bus} is not in bit order along its edge")
    judge("pin match", not items, f"{pairs} pin pairs matched, buses in bit order", items)


# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

def check_layers(facts, targets):
    settings = facts["settings"]
    low, high = (layer_index(name) for name in targets["routing_layers"])
    items = []
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key)
        match = re.fullmatch(r"(M\d+)-(M\d+)", value or "")
        if not match:
            items.append(f"{key} is '{value}', not a layer range")
            continue
        bottom, top = layer_index(match.group(1)), layer_index(match.group(2))
        if bottom < low or top > high:
            items.append(f"{key} {value} leaves {targets['routing_layers'][0]}-{targets['routing_layers'][1]}")
        if key == "signal_layers" and top < high:
            items.append(f"{key} {value} does not reach up to {targets['routing_layers'][1]}")
    for name, pin in facts["pins"].items():
        for box in pin["boxes"]:
            if pin["type"] == "SIGNAL" and (layer_index(box[0]) or 0) > high:
                items.append(f"pin {name} on {box[0]}")
    judge("routing layers", not items,
          f"signal {settings.get('signal_layers')}, clock {settings.get('clock_layers')}"
          f" (within {targets['routing_layers'][0]}-{targets['routing_layers'][1]})", items)


# --------------------------------------------------------------------------
# Scan and supplies
# --------------------------------------------------------------------------

def check_scan(facts, targets):
    registers = facts["registers"]
    flops = [entry for entry in registers if FLOP.match(entry["master"])]
    gates = [entry for entry in registers if entry["master"].startswith("ICG")]

    plain = []
    first_stages = []
    for entry in flops:
        if fnmatch.fnmatchcase(entry["master"], SCAN_FLOP):
            continue
        if SYNCHRONISER_FIRST_STAGE.search(entry["name"]):
            first_stages.append(entry["name"])
        elif RESET_SYNCHRONISER.search(entry["name"]) and entry["master"].startswith("DFFASRHQN"):
            continue
        else:
            plain.append(f"{entry['name']} is {entry['master']}")
    allowed = targets["synchroniser_stages"]
    if allowed is not None and len(first_stages) != allowed:
        plain.append(f"{len(first_stages)} synchroniser first stages, {allowed} expected")
    scan_flops = [entry for entry in flops if fnmatch.fnmatchcase(entry["master"], SCAN_FLOP)]
    judge("scan flops", not plain,
          f"{len(scan_flops)} of {len(flops)} flops are {SCAN_FLOP}, {len(first_stages)} synchroniser first stages",
          plain)

    def on_scan_enable(entry):
        source = entry.get("SE") or {}
        return source.get("kind") == "port" and source.get("name") == "scan_en" and not source.get("inverted")

    def describe(entry):
        source = entry.get("SE") or {}
        polarity = "inverted " if source.get("inverted") else ""
        return f"{entry['name']} SE from {polarity}{source.get('kind')} {source.get('name')}"

    off = [describe(entry) for entry in scan_flops if not on_scan_enable(entry)]
    judge("scan enable", not off, f"{len(scan_flops) - len(off)} of {len(scan_flops)} scan flops on scan_en", off)

    off = [describe(entry) for entry in gates if not on_scan_enable(entry)]
    judge("clock gates", bool(gates) and not off,
          f"{len(gates) - len(off)} of {len(gates)} clock gates with SE on scan_en",
          off if gates else ["no clock gate found"])

    check_chains(facts, scan_flops)


def check_chains(facts, scan_flops):
    tied = [entry for entry in scan_flops if (entry.get("SI") or {}).get("kind") == "tie"]
    if len(tied) == len(scan_flops):
        note("scan chains", f"all {len(tied)} scan inputs tied low, chains not stitched yet")
        return

    # Each chain is walked back from its scan output to its scan input.
    by_name = {entry["name"]: entry for entry in scan_flops}
    visited = set()
    items = []
    for output, source in sorted(facts["scan_outputs"].items()):
        length = 0
        wanted = output.replace("scan_out", "scan_in")
        while source.get("kind") == "cell":
            name = source["name"].rsplit("/", 1)[0]
            if name not in by_name or name in visited:
                items.append(f"{output} reaches {source['name']}, not a fresh scan flop")
                break
            visited.add(name)
            length += 1
            source = by_name[name].get("SI") or {}
        else:
            if source.get("kind") != "port" or source.get("name") != wanted:
                items.append(f"{output} starts at {source.get('kind')} {source.get('name')}, not {wanted}")
        if length == 0:
            items.append(f"{output} has no scan flop")
    missed = len(scan_flops) - len(visited)
    if missed:
        items.append(f"{missed} scan flops on no chain")
    judge("scan chains", not items, f"{len(facts['scan_outputs'])} chains, {len(visited)} scan flops", items)


def check_supplies(facts):
    faults = facts["supply_faults"]
    instances = len({fault.split()[0].rsplit("/", 1)[0] for fault in faults})
    judge("supply pins", not faults, f"{len(faults)} supply pins of {instances} instances off VDD and VSS", faults)


# --------------------------------------------------------------------------
# Engine macros, tile grid and mesh
# --------------------------------------------------------------------------

def check_macros(facts, targets):
    core = facts["core"]
    grid = facts["manufacturing_grid"] or 0.001
    macros = facts["macros"]
    items = []
    for macro in macros:
        box = macro["box"]
        if macro["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            items.append(f"{macro['name']} is {macro['status']}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            items.append(f"{macro['name']} leaves the core")
        for value in macro["origin"]:
            if abs(value / grid - round(value / grid)) > 1e-6:
                items.append(f"{macro['name']} origin {macro['origin']} is off the {grid} um grid")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(first["box"], second["box"]):
                items.append(f"{first['name']} overlaps {second['name']}")
    for row in facts["rows"]:
        for macro in macros:
            if overlaps(row, macro["box"]):
                items.append(f"a row at y {row[1]:.3f} um runs under {macro['name']}")
                break
    judge("macro legality", bool(macros) and not items, f"{len(macros)} macros inside the core, on the grid",
          items if macros else ["no macro found"])


def check_tiles(facts, targets):
    tiles = {}
    items = []
    for macro in facts["macros"]:
        if macro["master"] != targets["tile_master"]:
            continue
        match = re.fullmatch(r"u_tile_(\d+)_(\d+)", macro["name"])
        if not match:
            items.append(f"tile {macro['name']} is not named u_tile_R_C")
            continue
        tiles[(int(match.group(1)), int(match.group(2)))] = macro
        if macro["orient"] != targets["tile_orient"]:
            items.append(f"{macro['name']} is {macro['orient']}, not {targets['tile_orient']}")
    rows, columns = targets["tile_grid"]
    wanted = {(row, column) for row in range(rows) for column in range(columns)}
    if set(tiles) != wanted:
        items.append(f"{len(tiles)} tiles found, the grid needs {rows * columns}")
        judge("tile grid", False, f"{len(tiles)} tiles", items)
        return

    # Rows share y and columns share x, so matched pins face each other.
    widest = 0.0
    for row in range(rows):
        ys = {round(tiles[(row, column)]["box"][1], 4) for column in range(columns)}
        if len(ys) > 1:
            items.append(f"tile row {row} is not level: y {sorted(ys)}")
        for column in range(columns - 1):
            gap = tiles[(row, column + 1)]["box"][0] - tiles[(row, column)]["box"][2]
            widest = max(widest, gap)
            if not 0 < gap <= targets["channel_max_um"]:
                items.append(f"channel east of u_tile_{row}_{column} is {gap:.3f} um")
    for column in range(columns):
        xs = {round(tiles[(row, column)]["box"][0], 4) for row in range(rows)}
        if len(xs) > 1:
            items.append(f"tile column {column} is not aligned: x {sorted(xs)}")
        for row in range(rows - 1):
            gap = tiles[(row, column)]["box"][1] - tiles[(row + 1, column)]["box"][3]
            widest = max(widest, gap)
            if not 0 < gap <= targets["channel_max_um"]:
                items.append(f"channel south of u_tile_{row}_{column} is {gap:.3f} um")
    judge("tile grid", not items,
          f"{rows}x{columns} tiles, widest channel {widest:.3f} um (at most {targets['channel_max_um']:g})", items)


def pin_side(macro):
    box = macro["box"]
    x, y = macro["pin_centre"]
    offsets = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(offsets, key=offsets.get)


def check_srams(facts, targets):
    core = facts["core"]
    srams = [macro for macro in facts["macros"] if macro["master"] == targets["sram_master"]]
    items = []
    if len(srams) != targets["srams"]:
        items.append(f"{len(srams)} SRAMs found, {targets['srams']} expected")
    bottoms = {round(sram["box"][1], 4) for sram in srams}
    if len(bottoms) > 1:
        items.append(f"SRAMs are not in one row: y {sorted(bottoms)}")

    banks = []
    channel_low, channel_high = (targets["sram_channel_um"][0] - targets["sram_channel_um"][1],
                                 targets["sram_channel_um"][0] + targets["sram_channel_um"][1])
    for sram in srams:
        box = sram["box"]
        match = re.search(r"u_bank_(\d+)", sram["name"])
        banks.append((box[0], int(match.group(1)) if match else None))
        if core[3] - box[3] > targets["sram_edge_um"]:
            items.append(f"{sram['name']} top is {core[3] - box[3]:.3f} um below the north edge")
        if sram["orient"] != targets["sram_orient"]:
            items.append(f"{sram['name']} is {sram['orient']}, not {targets['sram_orient']}")
        side = pin_side(sram)
        if side != targets["sram_pin_side"]:
            items.append(f"{sram['name']} has its pins on the {side} side")

        # The channel is a soft blockage against the pin side, as tall as the SRAM.
        channel = None
        for blockage in facts["placement_blockages"]:
            if not blockage[4] or blockage[1] > box[1] + 1e-3 or blockage[3] < box[3] - 1e-3:
                continue
            if side == "west" and abs(blockage[2] - box[0]) < 0.06:
                channel = blockage[2] - blockage[0]
            if side == "east" and abs(blockage[0] - box[2]) < 0.06:
                channel = blockage[2] - blockage[0]
        if channel is None:
            items.append(f"{sram['name']} has no soft-blocked channel on its {side} side")
        elif not channel_low <= channel <= channel_high:
            items.append(f"{sram['name']} channel is {channel:.3f} um wide")
    order = [bank for _, bank in sorted(banks)]
    if None in order:
        items.append("an SRAM belongs to no u_bank_N")
    elif order != sorted(order):
        items.append(f"banks west to east are {order}")
    judge("sram row", not items,
          f"{len(srams)} SRAMs on the north edge, {targets['sram_orient']}, pins {targets['sram_pin_side']}"
          f" into {targets['sram_channel_um'][0]:g} um channels", items)

    # Top supply straps on the tile layer stay off the tiles.
    reserved = TILE["reserved_layer"]
    tiles = [macro for macro in facts["macros"] if macro["master"] == targets["tile_master"]]
    items = []
    for net, layers in facts["supply_wires"].items():
        for box in layers.get(reserved, []):
            for tile in tiles:
                if overlaps(box, tile["box"]):
                    items.append(f"{net} {reserved} wire at y {box[1]:.3f} um crosses {tile['name']}")
    judge("tile keep-out", not items, f"{len(items)} top {reserved} supply wires over the tiles", items)


def check_mesh(facts, targets):
    core = facts["core"]
    items = []
    counts = []
    for net in ("VDD", "VSS"):
        layers = facts["supply_wires"].get(net, {})
        for layer in targets["mesh_layers"]:
            wires = layers.get(layer, [])
            direction = facts["tracks"].get(layer, {}).get("direction", "HORIZONTAL")
            span = (core[2] - core[0]) if direction == "HORIZONTAL" else (core[3] - core[1])
            full = [box for box in wires
                    if 100.0 * ((box[2] - box[0]) if direction == "HORIZONTAL" else (box[3] - box[1])) / span
                    >= targets["mesh_span_pct"]]
            counts.append(f"{net} {layer} {len(full)}")
            if len(full) < 2:
                items.append(f"{net} has {len(full)} {layer} straps across the core")
    judge("supply mesh", not items, ", ".join(counts), items)


# --------------------------------------------------------------------------
# Timing sanity
# --------------------------------------------------------------------------

def check_timing(block, database, settings, work):
    for mode, files in mode_constraints(block, settings).items():
        missing = [name for name in files if not pathlib.Path(name).is_file()]
        if missing:
            judge(f"constraints {mode}", False, f"{', '.join(missing)} missing")
            continue
        log = work / f"timing_{mode}.log"
        output = openroad(["scripts/floorplan_timing.tcl"], log,
                          {"BLOCK": block, "DB_IN": database, "SDC": " ".join(files)})
        lines = output.splitlines()
        try:
            start = lines.index("floorplan timing: reading constraints")
            read = lines.index("floorplan timing: constraints read")
            done = lines.index("floorplan timing: setup checked")
        except ValueError:
            raise SessionError(f"timing session of mode {mode} stopped early, log {log}")

        # Any warning while the SDC is read is taken as a name that matched nothing.
        unmatched = [line.strip() for line in lines[start + 1:read]
                     if re.search(r"WARNING|ERROR|Warning|Error|not found|no objects", line)]
        judge(f"constraints {mode}", not unmatched,
              f"{' '.join(files)}: {len(unmatched)} warnings while read", unmatched)

        # Endpoints of registers behind a gate held open by scan_en are left
        # to signoff's constrained check, which times them (OpenSTA passes no
        # edge through an ICG whose SE is held at 1).
        if "floorplan timing: gates listed" not in lines:
            raise SessionError(f"timing session of mode {mode} stopped before the gate list, log {log}")
        gated = {line.split()[-1] for line in lines[done + 1:] if line.startswith("floorplan timing: gated ")}
        setup = [line.strip() for line in lines[read + 1:done] if line.strip()]
        warnings = [line for line in setup if line.startswith(("Warning", "[WARNING", "Error", "[ERROR"))]
        endpoints = [line for line in setup if line not in warnings]
        behind_gates = [line for line in endpoints if line.rsplit("/", 1)[0] in gated or line in gated]
        endpoints = [line for line in endpoints if line not in behind_gates]
        other = [line for line in warnings if "unconstrained endpoints" not in line]
        failing = endpoints + other
        figure = f"{len(endpoints)} unconstrained endpoints"
        if behind_gates:
            figure += f", {len(behind_gates)} behind gates held by scan_en not judged"
        judge(f"check_setup {mode}", not failing, figure, failing)


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def report(block, database, stream, listed=LISTED_ITEMS):
    print(f"floorplan check of {block}, {database}", file=stream)
    print("", file=stream)
    print(f"{'check':<20} {'verdict':<11} figure", file=stream)
    for result in results:
        print(f"{result['check']:<20} {result['verdict']:<11} {result['figure']}", file=stream)
        for item in result["items"][:listed]:
            print(f"{'':<20} {'':<11}   {item}", file=stream)
        if listed is not None and len(result["items"]) > listed:
            print(f"{'':<20} {'':<11}   and {len(result['items']) - listed} more", file=stream)
    failed = [result["check"] for result in results if result["verdict"] == "FAIL"]
    print("", file=stream)
    if failed:
        print(f"FLOORPLAN FAIL: {', '.join(failed)}", file=stream)
    else:
        print("FLOORPLAN PASS", file=stream)
    return failed


def caught(case):
    """Each planted fault must fail its check and be named in its figure or items."""
    missed = []
    for check, text in case["caught"].items():
        result = next((result for result in results if result["check"] == check), None)
        if result is None or result["verdict"] != "FAIL":
            missed.append(f"{check} did not fail")
        elif not any(text in line for line in [result["figure"]] + result["items"]):
            missed.append(f"{check} failed without naming '{text}'")
    return missed


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database and the flow settings to the "
                                                 "floorplan and scan targets.")
    parser.add_argument("block", choices=("lu_tile", "lu_engine"))
    parser.add_argument("database")
    parser.add_argument("--settings", help="JSON file whose 'settings' override the flow's")
    parser.add_argument("--case", help="planted case, with settings, that passes when every fault in its "
                                       "'caught' table is found")
    parser.add_argument("--work", help="folder for facts and logs")
    parser.add_argument("--report", help="file for the report with every item")
    options = parser.parse_args()

    work = pathlib.Path(options.work or f"build/floorplan_check/{options.block}")
    work.mkdir(parents=True, exist_ok=True)
    if not pathlib.Path(options.database).is_file():
        print(f"floorplan check: {options.database} is missing", file=sys.stderr)
        return 2

    try:
        facts_file = work / "facts.json"
        openroad(["-python", "scripts/floorplan_facts.py", options.block, options.database, str(facts_file)],
                 work / "facts.log")
        facts = json.loads(facts_file.read_text())

        override = {}
        for name in (options.settings, options.case):
            if name:
                override.update(json.loads(pathlib.Path(name).read_text()).get("settings", {}))
        facts["settings"].update({key: value for key, value in override.items() if key != "modes"})
        settings = dict(facts["settings"], **override)

        if facts["block"] != options.block:
            judge("block", False, f"the database holds {facts['block']}, not {options.block}")

        if options.block == "lu_tile":
            check_outline(facts, TILE)
            check_reservation(facts, TILE)
            check_pins(facts, TILE_PINS, TILE_MATCHED, TILE["pins_complete"])
            check_layers(facts, TILE)
            check_scan(facts, TILE)
        else:
            check_outline(facts, {})
            check_macros(facts, ENGINE)
            check_tiles(facts, ENGINE)
            check_srams(facts, ENGINE)
            check_pins(facts, ENGINE_PINS, [], ENGINE["pins_complete"])
            check_layers(facts, ENGINE)
            check_mesh(facts, ENGINE)
            check_scan(facts, ENGINE)
        check_supplies(facts)
        check_timing(options.block, options.database, settings, work)
    except (SessionError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"floorplan check could not run: {error}", file=sys.stderr)
        return 2

    failed = report(options.block, options.database, sys.stdout)
    if options.report:
        with open(options.report, "w") as handle:
            report(options.block, options.database, handle, listed=None)

    if options.case:
        missed = caught(json.loads(pathlib.Path(options.case).read_text()))
        for line in missed:
            print(f"case {options.case}: {line}")
        print(f"CASE {'MISSED' if missed else 'CAUGHT'}: {options.case}")
        return 1 if missed else 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
