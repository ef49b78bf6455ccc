#!/usr/bin/env python3
# ==========================================================================
# plant_arrivals.py  Planted late clock in a copy of the arrival tables
# ==========================================================================

import argparse
import csv
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat timing run's summary and arrival tables, with one "
                                                 "register clocked later than every other.")
    parser.add_argument("source", type=pathlib.Path, help="work folder of scripts/flat_timing.py")
    parser.add_argument("target", type=pathlib.Path, help="folder for the planted copy")
    parser.add_argument("--register", required=True, help="TILE/REGISTER to delay, as the tables name it")
    parser.add_argument("--late-ps", type=float, default=200.0, help="ps beyond the latest arrival of the table")
    options = parser.parse_args()

    summary = json.loads((options.source / "summary.json").read_text())
    tile, register = options.register.split("/", 1)
    planted = 0
    for session in summary["sessions"]:
        if not session.get("arrivals"):
            continue
        with open(session["arrivals"]) as handle:
            rows = list(csv.DictReader(handle))
        latest = max(float(row["arrival_ps"]) for row in rows)
        for row in rows:
            if row["tile"] == tile and row["register"] == register:
                row["arrival_ps"] = f"{latest + options.late_ps:.2f}"
                planted += 1
        target = options.target / f"{session['mode']}_{session['corner']}_arrivals.csv"
        target.parent.mkdir(parents=True, exist_ok=True)
        with target.open("w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=["tile", "register", "slice", "port", "hop", "arrival_ps"],
                                    lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
        session["arrivals"] = str(target)
    if not planted:
        sys.exit(f"plant: {options.register} is in no arrival table of {options.source}")
    summary["extra"] = f"{options.register} planted {options.late_ps:g} ps after the latest arrival"
    (options.target / "summary.json").write_text(json.dumps(summary, indent=1))
    print(f"plant: {options.register} delayed in {planted} tables, copy in {options.target}")


if __name__ == "__main__":
    main()
