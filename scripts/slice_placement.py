#!/usr/bin/env python3
# ==========================================================================
# slice_placement.py  Slice registers against their planned slots
# ==========================================================================

import argparse
import csv
import math
import os
import pathlib

from check_tools import NotRun, ROOT, main_guard, need_file, openroad_facts, verdict

NAME = "SLICES"
LIMIT_UM = 1.5
REGISTERS = 664
LISTED = 12


def read_plan(path):
    lines = [line for line in need_file(path, "slice plan").read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if not lines or lines[0].strip() != "instance,x,y":
        raise NotRun(f"{path} does not start with the header instance,x,y")
    plan = {}
    for number, row in enumerate(csv.reader(lines[1:]), start=2):
        try:
            name, x, y = row
            plan[name] = (float(x), float(y))
        except ValueError:
            raise NotRun(f"{path}: line {number} of the table is not instance,x,y: {','.join(row)}")
    return plan


def shown(path):
    path = pathlib.Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def body():
    parser = argparse.ArgumentParser(description="Distance of every slice register from its slot in the plan.")
    parser.add_argument("--tile", default=ROOT / "build/lu_tile/6_final.odb", help="tile database")
    parser.add_argument("--plan", default=ROOT / "build/lu_tile/slice_plan.csv", help="slice plan")
    parser.add_argument("--report", type=pathlib.Path, default=ROOT / "build/own/slice_report.csv",
                        help="placement report to write")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="largest distance in um")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/own/slice_placement")
    options = parser.parse_args()

    plan = read_plan(options.plan)
    need_file(options.tile, "tile database")
    facts = openroad_facts("scripts/layout_facts.py", ["slices", str(options.tile)],
                           options.work / "tile.json", options.work / "tile.log")
    placed = facts["slices"]

    rows = []
    problems = []
    for name, (planned_x, planned_y) in sorted(plan.items()):
        if name not in placed:
            problems.append(f"{name} is in the plan but not in the database")
            continue
        entry = placed[name]
        x, y = entry["location"]
        distance = math.hypot(x - planned_x, y - planned_y)
        rows.append((name, planned_x, planned_y, x, y, distance))
        if distance > options.limit + 1e-9:
            problems.append(f"{name} is {distance:.3f} um from its slot")
        if entry["status"] not in ("PLACED", "FIRM", "LOCKED"):
            problems.append(f"{name} is {entry['status']}")
    for name in sorted(set(placed) - set(plan)):
        problems.append(f"{name} is a slice register without a slot in the plan")
    if len(plan) != REGISTERS:
        problems.append(f"the plan holds {len(plan)} registers, the tile has {REGISTERS}")

    options.report.parent.mkdir(parents=True, exist_ok=True)
    with options.report.open("w", newline="") as handle:
        handle.write(f"# slice placement of lu_tile, written by scripts/slice_placement.py from {shown(options.plan)}"
                     f" and {shown(options.tile)} (instance location in um)\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "planned_x", "planned_y", "placed_x", "placed_y", "distance"])
        for name, planned_x, planned_y, x, y, distance in rows:
            writer.writerow([name, f"{planned_x:.3f}", f"{planned_y:.3f}", f"{x:.3f}", f"{y:.3f}", f"{distance:.3f}"])

    for line in problems[:LISTED]:
        print(line)
    if len(problems) > LISTED:
        print(f"and {len(problems) - LISTED} more")
    worst = max(rows, key=lambda row: row[5]) if rows else None
    figure = f"{worst[5]:.3f} um at {worst[0]}" if worst else "none measured"
    beyond = sum(1 for row in rows if row[5] > options.limit + 1e-9)
    return verdict(NAME, not problems and bool(rows),
                   f"{len(rows)} of {len(plan)} registers measured, worst {figure} (at most {options.limit:g}), "
                   f"{beyond} beyond, report {options.report}")


if __name__ == "__main__":
    main_guard(NAME, body)
