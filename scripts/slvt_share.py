#!/usr/bin/env python3
# ==========================================================================
# slvt_share.py  SLVT share of cells at each level
# ==========================================================================

import argparse
import pathlib

from check_tools import NotRun, ROOT, main_guard, need_file, openroad_facts, verdict

NAME = "SLVT_SHARE"
LIMIT_PCT = 32.0
SLVT_SUFFIX = "_ASAP7_75t_SL"
TILE_MASTER = "lu_tile"
TILES = 16


def counts(facts):
    """Logic cells and SLVT cells; taps, fill, decap and macros are no logic."""
    logic = sum(entry["count"] for entry in facts["masters"].values() if entry["kind"] == "logic")
    slvt = sum(entry["count"] for name, entry in facts["masters"].items()
               if entry["kind"] == "logic" and name.endswith(SLVT_SUFFIX))
    if logic == 0:
        raise NotRun(f"{facts['database']} holds no logic cells")
    return logic, slvt


def body():
    parser = argparse.ArgumentParser(description="SLVT share of the tile, the top and the whole engine.")
    parser.add_argument("--tile", default=ROOT / "build/lu_tile/6_final.odb", help="tile database")
    parser.add_argument("--engine", default=ROOT / "build/lu_engine/6_final.odb", help="top database")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/own/slvt_share")
    options = parser.parse_args()

    facts = {}
    for level, database in (("tile", options.tile), ("top", options.engine)):
        need_file(database, f"{level} database")
        facts[level] = openroad_facts("scripts/layout_facts.py", ["cells", str(database)],
                                      options.work / f"{level}.json", options.work / f"{level}.log")

    copies = facts["top"]["masters"].get(TILE_MASTER, {}).get("count", 0)
    if copies != TILES:
        raise NotRun(f"the top holds {copies} {TILE_MASTER} instances, {TILES} expected")

    tile_logic, tile_slvt = counts(facts["tile"])
    top_logic, top_slvt = counts(facts["top"])
    engine_logic = top_logic + copies * tile_logic
    engine_slvt = top_slvt + copies * tile_slvt
    shares = {
        "tile": (tile_slvt, tile_logic),
        "top": (top_slvt, top_logic),
        "engine": (engine_slvt, engine_logic),
    }

    print(f"{'level':<8} {'cells':>8} {'SLVT':>8} {'share':>7}")
    for level, (slvt, logic) in shares.items():
        print(f"{level:<8} {logic:>8} {slvt:>8} {100.0 * slvt / logic:>6.1f}%")
    passed = all(100.0 * slvt / logic <= options.limit for slvt, logic in shares.values())
    figures = ", ".join(f"{level} {100.0 * slvt / logic:.1f}% of {logic}" for level, (slvt, logic) in shares.items())
    return verdict(NAME, passed, f"{figures} cells (at most {options.limit:g}%)")


if __name__ == "__main__":
    main_guard(NAME, body)
