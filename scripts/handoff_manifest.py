#!/usr/bin/env python3
# ==========================================================================
# handoff_manifest.py  Hand-off folder of one level and its manifest
# ==========================================================================

import argparse
import hashlib
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ("SS", "TT", "FF")


# What a hand-off file holds, as the manifest says it
def content(level, name):
    if name.endswith(".gds"):
        return "layout, tile GDS merged by name" if level == "lu_engine" else "layout"
    if name.endswith(".lef"):
        return "abstract"
    match = re.fullmatch(rf"{level}_(SS|TT|FF)\.lib", name)
    if match and level == "lu_engine":
        return (f"timing model at {match.group(1)} in func mode, one corner a session, undriven and unloaded "
                "ports, setup and hold with the OCV derates, delays without them")
    if match:
        return f"timing model at {match.group(1)} in func mode, one corner a session, no clock driving cell"
    match = re.fullmatch(rf"{level}_(SS|TT|FF)_min\.lib", name)
    if match:
        return (f"min timing model at {match.group(1)}, read with read_liberty -min: the earliest clock to "
                "output of each output")
    if name.endswith(".v"):
        cells = "with" if level == "lu_tile" else "without"
        return (f"final routed netlist {cells} fill, decap and tap cells. It holds the stitched scan chains, "
                "so it is also the netlist with scan")
    if name.endswith(".spef"):
        return "parasitics valid for SS, TT and FF, one extraction with the kit's single rule file"
    match = re.fullmatch(rf"{level}\.(func|shift)\.sdc", name)
    if match:
        return (f"constraints of the {match.group(1)} mode, standalone: each port delay counts from the register "
                "nearest the mean clock arrival, written out for each corner, so the Tcl variable corner is set "
                "to SS, TT or FF before the file is read")
    match = re.fullmatch(rf"{level}\.(func|shift)\.signoff\.sdc", name)
    if match:
        return (f"constraints of the {match.group(1)} mode as the flow and sign-off read them, which source the "
                "sign-off helper /opt/signoff/sdc.tcl for the port reference")
    if name == "slice_plan.csv":
        return "every slice register with its planned slot (lower-left corner in um)"
    if name == "slice_report.csv":
        return "every slice register after routing against its slot, from make own-slices"
    if name == "spares.txt":
        return ("every spare cell of the base: instance, master, centre in um, group, clock (- for none) and "
                "kind, as flow/lu_engine/spares.tcl placed it")
    sys.exit(f"handoff: no description of {name}")


# True when SPEF files differ in their date line alone
def same_extraction(paths):
    bodies = set()
    for path in paths:
        lines = pathlib.Path(path).read_bytes().splitlines(keepends=True)
        bodies.add(hashlib.sha256(b"".join(line for line in lines if not line.startswith(b"*DATE"))).hexdigest())
    return len(bodies) == 1


def checkout_commit():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if commit.returncode != 0:
        sys.exit("handoff: the checkout has no commit")
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                             capture_output=True, text=True).stdout.strip()
    return commit.stdout.strip() + ("-modified" if changed else "")


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off files of one level into its folder and "
                                                 "write manifest.tsv beside them.")
    parser.add_argument("level", choices=("lu_tile", "lu_engine"))
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("files", nargs="+", help="NAME=SOURCE for each file of the folder")
    parser.add_argument("--run", required=True, help="name of the hand-off run")
    parser.add_argument("--same-spef", nargs="*", default=[],
                        help="SPEF files of the corners that must hold one extraction")
    options = parser.parse_args()

    if not re.fullmatch(r"[\w.-]+", options.run):
        sys.exit(f"handoff: the run name {options.run!r} holds characters other than letters, digits, . _ -")
    if options.same_spef:
        for path in options.same_spef:
            if not pathlib.Path(path).is_file():
                sys.exit(f"handoff: {path} is missing")
        if not same_extraction(options.same_spef):
            sys.exit(f"handoff: {' '.join(options.same_spef)} differ beyond their date lines, so one SPEF "
                     "cannot stand for every corner")

    entries = []
    for item in options.files:
        name, _, source = item.partition("=")
        source = pathlib.Path(source)
        if not source.is_file():
            sys.exit(f"handoff: {source} is missing")
        entries.append((name, source, content(options.level, name)))

    if options.folder.exists():
        shutil.rmtree(options.folder)
    options.folder.mkdir(parents=True)
    commit = checkout_commit()

    rows = ["file\tbytes\tsha256\trun\tcommit\tsource\tcontent"]
    for name, source, description in entries:
        target = options.folder / name
        shutil.copyfile(source, target)
        digest = hashlib.sha256(target.read_bytes()).hexdigest()
        rows.append(f"{name}\t{target.stat().st_size}\t{digest}\t{options.run}\t{commit}\t{source}\t{description}")
    (options.folder / "manifest.tsv").write_text("\n".join(rows) + "\n")
    print(f"handoff: {options.folder}, {len(entries)} files, run {options.run}, commit {commit}")


if __name__ == "__main__":
    main()
