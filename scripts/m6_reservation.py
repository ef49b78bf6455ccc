#!/usr/bin/env python3
# ==========================================================================
# m6_reservation.py  Reserved M6 bands of the tile and their use
# ==========================================================================

import argparse
import pathlib
import re

from check_tools import NotRun, ROOT, main_guard, need_file, openroad_facts, verdict

NAME = "M6_RESERVATION"
LAYER = "M6"
TILE_MASTER = "lu_tile"

# One third of the tracks, less the floorplan check's two points.
RESERVED_PCT = 100.0 / 3
TOLERANCE_PCT = 2.0
LISTED = 12


def merged_bands(blockages):
    bands = []
    for left, low, right, high in sorted(blockages, key=lambda box: box[1]):
        if bands and low <= bands[-1][1]:
            bands[-1][1] = max(bands[-1][1], high)
        else:
            bands.append([low, high])
    return bands


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def placed(box, die, macro):
    """A box of the tile in the top's coordinates, for an upright or mirrored copy."""
    width, height = die[2] - die[0], die[3] - die[1]
    left, low, right, high = box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1]
    orient = macro["orient"]
    if orient not in ("R0", "MX", "MY", "R180"):
        raise NotRun(f"{macro['name']} is placed {orient}, which turns its bands upright")
    if orient in ("MY", "R180"):
        left, right = width - right, width - left
    if orient in ("MX", "R180"):
        low, high = height - high, height - low
    x, y = macro["box"][0], macro["box"][1]
    return [x + left, y + low, x + right, y + high]


def inside(box, outer):
    return outer[0] <= box[0] + 1e-6 and box[2] <= outer[2] + 1e-6 and outer[1] <= box[1] + 1e-6 \
        and box[3] <= outer[3] + 1e-6


def body():
    parser = argparse.ArgumentParser(description="M6 bands kept free in the tile, and used alone by the top "
                                                 "over the tiles.")
    parser.add_argument("--tile", default=ROOT / "build/lu_tile/6_final.odb", help="tile database")
    parser.add_argument("--engine", default=ROOT / "build/lu_engine/6_final.odb", help="top database")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/own/m6_reservation")
    options = parser.parse_args()

    need_file(options.tile, "tile database")
    need_file(options.engine, "top database")
    tile = openroad_facts("scripts/layout_facts.py", [f"layer:{LAYER}", str(options.tile)],
                          options.work / "tile.json", options.work / "tile.log")
    top = openroad_facts("scripts/layout_facts.py", [f"macros,layer:{LAYER}", str(options.engine)],
                         options.work / "top.json", options.work / "top.log")
    layer = tile[f"layer:{LAYER}"]
    if layer["direction"] != "HORIZONTAL":
        raise NotRun(f"{LAYER} runs {layer['direction']}, the bands are horizontal")
    bands = merged_bands(layer["blockages"])
    if not bands:
        raise NotRun(f"the tile has no {LAYER} routing blockage")
    if not layer["tracks"]:
        raise NotRun(f"the tile has no {LAYER} track grid")

    # Tile tracks in the bands, and tile shapes inside them

    die = tile["die"]
    half = layer["width"] / 2
    in_bands = [y for y in layer["tracks"] if any(low <= y - half and y + half <= high for low, high in bands)]
    intruders = []
    for shape in layer["shapes"]:
        box = shape["box"]
        for low, high in bands:
            if overlaps(box, [die[0], low, die[2], high]):
                intruders.append(f"tile {shape['kind']} of {shape['net']} at ({box[0]:.3f}, {box[1]:.3f})"
                                 f"-({box[2]:.3f}, {box[3]:.3f}) in the band {low:.3f}-{high:.3f}")
                break
    used = {y for y in in_bands for shape in layer["shapes"]
            if shape["box"][1] < y + half and y - half < shape["box"][3]}
    free = len(in_bands) - len(used)
    share = 100.0 * free / len(layer["tracks"])

    # Top shapes over each tile. Vias of the top's supply straps land on the
    # tile's M6 supply pins, which lie between the bands, and are allowed there.
    pins = [shape["box"] for shape in layer["shapes"] if shape["kind"] == "pin"]
    copies = [macro for macro in top["macros"] if macro["master"] == TILE_MASTER]
    if not copies:
        raise NotRun(f"the top holds no {TILE_MASTER}")
    over = 0
    landed = 0
    strays = []
    for macro in copies:
        rows = [placed([die[0], low, die[2], high], die, macro) for low, high in bands]
        landings = [placed(pin, die, macro) for pin in pins]
        for shape in top[f"layer:{LAYER}"]["shapes"]:
            box = shape["box"]
            if not overlaps(box, macro["box"]):
                continue
            over += 1
            # Only the part over the tile counts, since a wire in a band may
            # run on into the channels.
            tile_box = macro["box"]
            box = [max(box[0], tile_box[0]), max(box[1], tile_box[1]),
                   min(box[2], tile_box[2]), min(box[3], tile_box[3])]
            if any(inside(box, row) for row in rows):
                continue
            if any(inside(box, landing) for landing in landings):
                landed += 1
                continue
            strays.append(f"top {shape['kind']} of {shape['net']} at ({box[0]:.3f}, {box[1]:.3f})"
                          f"-({box[2]:.3f}, {box[3]:.3f}) over {macro['name']} outside its bands")

    for line in (intruders + strays)[:LISTED]:
        print(line)
    if len(intruders) + len(strays) > LISTED:
        print(f"and {len(intruders) + len(strays) - LISTED} more")
    print(f"{len(bands)} bands at y " + ", ".join(f"{low:.3f}-{high:.3f}" for low, high in bands) + " um")

    passed = share >= RESERVED_PCT - TOLERANCE_PCT and not intruders and not strays
    return verdict(NAME, passed,
                   f"{free} of {len(layer['tracks'])} tile {LAYER} tracks free in {len(bands)} bands ({share:.1f}%, "
                   f"at least {RESERVED_PCT - TOLERANCE_PCT:.1f}), {len(intruders)} tile shapes in the bands, "
                   f"{over} top {LAYER} shapes over {len(copies)} tiles ({landed} on tile supply pins), "
                   f"{len(strays)} elsewhere outside the bands")


if __name__ == "__main__":
    main_guard(NAME, body)
