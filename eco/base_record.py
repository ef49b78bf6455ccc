#!/usr/bin/env python3
# ==========================================================================
# base_record.py  Base of record of a release, written and checked
# ==========================================================================

import argparse
import hashlib
import os
import pathlib
import re
import subprocess
import sys

# A candidate base is rehearsed against a record of its own, which becomes
# the release's once the candidate is released.
RECORD = pathlib.Path(os.environ.get("BASE_RECORD", "signoff/base_of_record.txt"))
LAYOUT = ("6_final.odb", "6_final.def", "6_final.gds")


def sha256(path):
    summary = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            summary.update(block)
    return summary.hexdigest()


def version(command, pattern):
    result = subprocess.run(command, capture_output=True, text=True)
    text = result.stdout + result.stderr
    found = re.search(pattern, text)
    if result.returncode != 0 or not found:
        sys.exit(f"base record: no version from {' '.join(command)}")
    return found.group(1)


# The kit enters by the LEF and Liberty files that the flow reads.
def kit():
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    files = sorted(list((platform / "lef").glob("*.lef")) + list((platform / "lib" / "NLDM").glob("*.lib*")))
    if not files:
        sys.exit(f"base record: no LEF or Liberty under {platform}")
    summary = hashlib.sha256()
    for path in files:
        summary.update(path.name.encode() + b"\0" + sha256(path).encode())
    return str(platform), summary.hexdigest(), len(files)


def facts():
    platform, digest, count = kit()
    return {
        "openroad": version(["openroad", "-version"], r"(\S+)"),
        "yosys": version(["yosys", "-V"], r"Yosys (\S+)"),
        "klayout": version(["klayout", "-v"], r"KLayout (\S+)"),
        "kit": platform,
        "kit_files": str(count),
        "kit_sha256": digest,
    }


def read_record():
    if not RECORD.is_file():
        sys.exit(f"base record: {RECORD} is missing")
    record = {}
    for line in RECORD.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, value = line.partition(" ")
            record[key] = value.strip()
    for key in ("tag", "threads", *LAYOUT):
        if key not in record:
            sys.exit(f"base record: {RECORD} has no {key}")
    return record


def write(arguments):
    folder = pathlib.Path(arguments.folder)
    lines = ["# Base of record of the released lu_engine, for metal-only changes (make eco)",
             f"tag         {arguments.tag}",
             f"commit      {arguments.commit}",
             f"threads     {arguments.threads}",
             f"tile_threads {arguments.tile_threads}"]
    lines += [f"{key:<11} {value}" for key, value in facts().items()]
    for name in LAYOUT:
        lines.append(f"{name:<11} {sha256(folder / name)}")
    RECORD.write_text("\n".join(lines) + "\n")
    print(f"base record: {RECORD} written from {folder}")


def check(arguments):
    record = read_record()
    folder = pathlib.Path(arguments.folder)
    failed = 0
    for name in LAYOUT:
        path = folder / name
        if not path.is_file():
            print(f"BASE FAIL {path} is missing")
            failed += 1
            continue
        found = sha256(path)
        if found != record[name]:
            print(f"BASE FAIL {path} sha256 {found[:16]}, the record has {record[name][:16]}")
            failed += 1
        else:
            print(f"base: {path} equals the record")
    for key, value in facts().items():
        if record.get(key) != value:
            print(f"base: note, {key} is {value}, the record has {record.get(key)}")
    if failed:
        print(f"BASE FAIL {failed} of {len(LAYOUT)} files differ from {RECORD} ({record['tag']})")
        sys.exit(1)
    print(f"BASE PASS {folder} is the base of record {record['tag']}")


def field(arguments):
    record = read_record()
    if arguments.key not in record:
        sys.exit(f"base record: {RECORD} has no {arguments.key}")
    print(record[arguments.key])


def main():
    parser = argparse.ArgumentParser(description="Base of record of a release")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("folder")
    writer.add_argument("--tag", required=True)
    writer.add_argument("--commit", required=True)
    writer.add_argument("--threads", required=True, type=int)
    # The tile is built at a thread count of its own beside the top's
    # synthesis, and its database enters the top's GDS and views.
    writer.add_argument("--tile-threads", required=True, type=int)
    writer.set_defaults(run=write)
    checker = commands.add_parser("check")
    checker.add_argument("folder")
    checker.set_defaults(run=check)
    reader = commands.add_parser("field")
    reader.add_argument("key")
    reader.set_defaults(run=field)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
