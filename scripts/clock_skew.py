#!/usr/bin/env python3
# ==========================================================================
# clock_skew.py  Clock skew inside and across tiles, from flat timing
# ==========================================================================

import argparse
import csv
import json
import pathlib

from check_tools import NotRun, ROOT, main_guard, need_file, verdict

NAME = "CLOCK_SKEW"
TILE_LIMIT_PS = 80.0
ACROSS_LIMIT_PS = 100.0
CORNERS = ("SS", "FF")
TILES = 16


def read_arrivals(path, registers):
    """Arrivals by tile, each tile holding the number of registers that the
    flat run counted in it."""
    tiles = {}
    with need_file(path, "arrival table").open() as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["tile", "register", "slice", "port", "hop", "arrival_ps"]:
            raise NotRun(f"{path} has the columns {reader.fieldnames}")
        for number, row in enumerate(reader, start=2):
            try:
                entry = (row["register"], row["hop"] == "1", float(row["arrival_ps"]))
            except (TypeError, ValueError):
                raise NotRun(f"{path}: line {number} does not parse")
            tiles.setdefault(row["tile"], []).append(entry)
    if len(tiles) != TILES:
        raise NotRun(f"{path} holds {len(tiles)} tiles, {TILES} expected")
    if not isinstance(registers, dict) or sorted(registers) != sorted(tiles):
        raise NotRun(f"the flat run gives no register count for the tiles of {path}")
    for tile, entries in tiles.items():
        if len(entries) != registers[tile] or len({entry[0] for entry in entries}) != len(entries):
            raise NotRun(f"{path} holds {len(entries)} rows of {tile}, the flat run counted {registers[tile]} "
                         f"registers in it")
    if len(set(registers.values())) != 1:
        raise NotRun(f"the copies of {path} hold different register counts: {sorted(set(registers.values()))}")
    return tiles


def spread(entries):
    low = min(entries, key=lambda entry: entry[-1])
    high = max(entries, key=lambda entry: entry[-1])
    return high[-1] - low[-1], low, high


def body():
    parser = argparse.ArgumentParser(description="Spread of the clock arrival at the tile registers, from the "
                                                 "flat timing run's arrival tables.")
    parser.add_argument("--flat", type=pathlib.Path, default=ROOT / "build/own/flat_timing",
                        help="work folder of scripts/flat_timing.py")
    parser.add_argument("--tile-limit", type=float, default=TILE_LIMIT_PS, help="spread inside a tile in ps")
    parser.add_argument("--across-limit", type=float, default=ACROSS_LIMIT_PS, help="spread across tiles in ps")
    options = parser.parse_args()

    summary = json.loads(need_file(options.flat / "summary.json", "flat timing summary").read_text())
    if summary.get("clocks") != "propagated":
        raise NotRun(f"the flat run in {options.flat} used {summary.get('clocks')} clocks, which give no skew")
    tables = {entry["corner"]: (entry.get("arrivals"), entry.get("registers"))
              for entry in summary["sessions"] if entry["mode"] == "func"}
    missing = [corner for corner in CORNERS if not tables.get(corner, (None,))[0]]
    if missing:
        raise NotRun(f"the flat run in {options.flat} has no func arrivals at {', '.join(missing)}")

    print(f"{'corner':<7} {'worst tile':<12} {'inside':>8} {'across':>8}  inside from / to; across from / to")
    figures = []
    pairs = []
    counts = set()
    passed = True
    for corner in CORNERS:
        tiles = read_arrivals(*tables[corner])

        # Inside each tile: every flop of the copy
        inside = {tile: spread(entries) for tile, entries in tiles.items()}
        worst_tile = max(inside, key=lambda tile: inside[tile][0])
        worst_inside, low_inside, high_inside = inside[worst_tile]

        # Across tiles: registers on hop paths of every copy
        hop = [(tile,) + entry for tile, entries in tiles.items() for entry in entries if entry[1]]
        if not hop:
            raise NotRun(f"{tables[corner][0]} marks no hop register")
        across, low, high = spread(hop)

        print(f"{corner:<7} {worst_tile:<12} {worst_inside:>8.1f} {across:>8.1f}  "
              f"{low_inside[0]} {low_inside[-1]:.1f} / {high_inside[0]} {high_inside[-1]:.1f}; "
              f"{low[0]}/{low[1]} {low[-1]:.1f} / {high[0]}/{high[1]} {high[-1]:.1f}")
        for tile in sorted(inside):
            if inside[tile][0] > options.tile_limit:
                print(f"{corner:<7} {tile:<12} {inside[tile][0]:>8.1f}  from {inside[tile][1][0]} "
                      f"{inside[tile][1][-1]:.1f} to {inside[tile][2][0]} {inside[tile][2][-1]:.1f}")
        passed = passed and worst_inside <= options.tile_limit and across <= options.across_limit
        figures.append(f"{corner} inside {worst_inside:.1f} ps ({worst_tile}), across {across:.1f} ps")
        pairs.append(f"{corner} {worst_tile}/{low_inside[0]} to {worst_tile}/{high_inside[0]}")
        counts.add(len(tiles[worst_tile]))

    return verdict(NAME, passed, ", ".join(figures) +
                   f" (at most {options.tile_limit:g} and {options.across_limit:g}); inside over "
                   f"{'/'.join(str(count) for count in sorted(counts))} registers a tile, widest "
                   + ", ".join(pairs))


if __name__ == "__main__":
    main_guard(NAME, body)
