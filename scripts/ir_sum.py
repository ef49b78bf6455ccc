#!/usr/bin/env python3
# ==========================================================================
# ir_sum.py  Static IR drop of tile and top added per rail
# ==========================================================================

import argparse
import json
import re

from check_tools import NotRun, ROOT, main_guard, need_file, verdict

NAME = "IR_SUM"
LIMIT_PCT = 3.0
DROP_TEXT = re.compile(r"^(-?\d+(?:\.\d*)?(?:e[-+]?\d+)?) % \(at most ")


def rail_drops(path):
    """Drop of each supply net in percent, from the items of a whole run's ir check."""
    try:
        report = json.loads(need_file(path, "sign-off report").read_text())
    except json.JSONDecodeError as error:
        raise NotRun(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise NotRun(f"{path} has no ir check; the run left it out ({report.get('verdict')})")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        if item["status"] == "error":
            raise NotRun(f"{path}: {item['name']} could not be measured: {item['text']}")
        match = DROP_TEXT.match(item["text"])
        if not match:
            raise NotRun(f"{path}: {item['name']} reads '{item['text']}'")
        drops[item["name"].split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise NotRun(f"{path}: the ir check holds no drop of any rail")

    # The figure is the worst rail, and must agree with the items.
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise NotRun(f"{path} has no figure ir_drop_pct")
    if abs(figure - max(drops.values())) > 1e-3 * max(abs(figure), 1e-3):
        raise NotRun(f"{path}: ir_drop_pct {figure} differs from the worst rail {max(drops.values())}")
    return drops


def body():
    parser = argparse.ArgumentParser(description="Add the tile's and the top's static IR drop on each rail.")
    parser.add_argument("--tile-report", default=ROOT / "build/signoff/tile_full/report.json")
    parser.add_argument("--engine-report", default=ROOT / "build/signoff/engine_full/report.json")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest sum in percent")
    options = parser.parse_args()

    tile = rail_drops(options.tile_report)
    top = rail_drops(options.engine_report)
    if set(tile) != set(top):
        raise NotRun(f"the levels' rails differ: tile {sorted(tile)}, top {sorted(top)}")

    print(f"{'rail':<8} {'tile':>7} {'top':>7} {'sum':>7}")
    sums = {}
    for rail in sorted(tile):
        sums[rail] = tile[rail] + top[rail]
        print(f"{rail:<8} {tile[rail]:>6.3f}% {top[rail]:>6.3f}% {sums[rail]:>6.3f}%")
    passed = all(value <= options.limit for value in sums.values())
    figures = ", ".join(f"{rail} {tile[rail]:.3f} + {top[rail]:.3f} = {sums[rail]:.3f}%" for rail in sorted(sums))
    return verdict(NAME, passed, f"{figures} (at most {options.limit:g}%)")


if __name__ == "__main__":
    main_guard(NAME, body)
