#!/usr/bin/env python3
# ==========================================================================
# channels.py  Channel widths between the tiles of the top
# ==========================================================================

import argparse
import pathlib
import re

from check_tools import NotRun, ROOT, main_guard, need_file, openroad_facts, verdict

NAME = "CHANNELS"
LIMIT_UM = 12.0
TILE_MASTER = "lu_tile"
ROWS = 4
COLUMNS = 4


def separation(first, second, axis):
    """Gap between two boxes along x (axis 0) or y (axis 1); negative where they overlap."""
    return max(second[axis] - first[axis + 2], first[axis] - second[axis + 2])


def body():
    parser = argparse.ArgumentParser(description="Widths of the channels between neighbouring tiles.")
    parser.add_argument("--engine", default=ROOT / "build/lu_engine/6_final.odb", help="top database")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="widest channel in um")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/own/channels")
    options = parser.parse_args()

    need_file(options.engine, "top database")
    facts = openroad_facts("scripts/layout_facts.py", ["macros", str(options.engine)],
                           options.work / "top.json", options.work / "top.log")

    tiles = {}
    for macro in facts["macros"]:
        match = re.fullmatch(r"u_tile_(\d+)_(\d+)", macro["name"])
        if macro["master"] == TILE_MASTER and match:
            tiles[(int(match.group(1)), int(match.group(2)))] = macro["box"]
    wanted = {(row, column) for row in range(ROWS) for column in range(COLUMNS)}
    if set(tiles) != wanted:
        raise NotRun(f"{len(tiles)} tiles named u_tile_R_C found, the grid needs {ROWS * COLUMNS}")

    # Rows run west to east along x, and tile rows are stacked along y.
    channels = []
    for row in range(ROWS):
        for column in range(COLUMNS - 1):
            channels.append((f"u_tile_{row}_{column} to u_tile_{row}_{column + 1}",
                             separation(tiles[(row, column)], tiles[(row, column + 1)], 0)))
    for row in range(ROWS - 1):
        for column in range(COLUMNS):
            channels.append((f"u_tile_{row}_{column} to u_tile_{row + 1}_{column}",
                             separation(tiles[(row, column)], tiles[(row + 1, column)], 1)))

    failing = [(where, width) for where, width in channels if not 0.0 < width <= options.limit + 1e-6]
    for where, width in failing:
        print(f"channel {where} is {width:.3f} um")
    widest = max(channels, key=lambda channel: channel[1])
    narrowest = min(channels, key=lambda channel: channel[1])
    return verdict(NAME, not failing,
                   f"{len(channels)} channels, widest {widest[1]:.3f} um ({widest[0]}), narrowest "
                   f"{narrowest[1]:.3f} um, {len(failing)} outside 0 to {options.limit:g} um")


if __name__ == "__main__":
    main_guard(NAME, body)
