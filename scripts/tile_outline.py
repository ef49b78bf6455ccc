#!/usr/bin/env python3
# ==========================================================================
# tile_outline.py  Final tile utilization and aspect
# ==========================================================================

import argparse
import pathlib

from check_tools import ROOT, main_guard, need_file, openroad_facts, verdict

NAME = "TILE_OUTLINE"

# The specification gives 58% and a square tile without a tolerance, so the
# floorplan check's bands are kept: one point of utilization, and 2% of
# width over height. Utilization counts logic cells and taps over the
# core, without fill and decap.
UTILIZATION_PCT = 58.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE_PCT = 2.0


def body():
    parser = argparse.ArgumentParser(description="Utilization and aspect of the final tile.")
    parser.add_argument("--tile", default=ROOT / "build/lu_tile/6_final.odb", help="tile database")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/own/tile_outline")
    options = parser.parse_args()

    need_file(options.tile, "tile database")
    facts = openroad_facts("scripts/layout_facts.py", ["outline", str(options.tile)],
                           options.work / "tile.json", options.work / "tile.log")

    core = facts["core"]
    die = facts["die"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = {}
    for entry in facts["masters"].values():
        area[entry["kind"]] = area.get(entry["kind"], 0.0) + entry["count"] * entry["area"]
    utilization = 100.0 * (area.get("logic", 0.0) + area.get("tap", 0.0)) / core_area

    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = 100.0 * (width / height - 1.0)

    print(f"core          {core_area:.1f} um2")
    print(f"logic cells   {area.get('logic', 0.0):.1f} um2")
    print(f"taps          {area.get('tap', 0.0):.1f} um2")
    print(f"fill, decap   {area.get('physical', 0.0):.1f} um2, not counted")
    print(f"die           {width:.3f} x {height:.3f} um")

    passed = (abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE
              and abs(aspect) <= ASPECT_TOLERANCE_PCT)
    return verdict(NAME, passed,
                   f"utilization {utilization:.2f}% ({UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE:g}), "
                   f"die {width:.3f} x {height:.3f} um, aspect {aspect:+.2f}% (within {ASPECT_TOLERANCE_PCT:g}%)")


if __name__ == "__main__":
    main_guard(NAME, body)
