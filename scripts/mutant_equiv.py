#!/usr/bin/env python3
# ==========================================================================
# mutant_equiv.py  Formal check of a mutant against the RTL
# ==========================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MITERS = ROOT / "tests/mutant_equiv"
ICG_MODEL = ROOT / "tb/models/ICGx1_ASAP7_75t_L.sv"

# Exit codes: 1 for a failed check, 2 for a run that could not be judged
CHECK_FAILED = 1
NOT_RUN = 2

# Each mutant names the line it changes, the exact text there and its
# replacement, the miter top and the RTL files that the miter reads. The
# plant is a change of the same line that does reach an output.
MUTANTS = {
    "feed_b_push": {
        "file": "rtl/lu_feed_b.sv",
        "module": "lu_feed_b",
        "line": 206,
        "text": "push_s  <= {push_s[1], shift_request && shift_push};",
        "mutant": "push_s  <= {push_s[1], 1'b1 && shift_push};",
        "plant": "push_s  <= {push_s[1], shift_request || shift_push};",
        "miter": "lu_push_miter",
        "sources": ["rtl/lu_clock_gate.sv", "rtl/lu_feed_b.sv", "rtl/lu_writeback.sv"],
    },
}

STATUS_LINE = re.compile(r"^SBY .*DONE \((\w+), rc=(\d+)\)")


def stop(code, message):
    print(f"EQUIV FAIL {message}")
    sys.exit(code)


def mutated_copy(entry, change, path):
    source = ROOT / entry["file"]
    lines = source.read_text().splitlines(keepends=True)
    index = entry["line"] - 1
    if index >= len(lines) or lines[index].strip() != entry["text"]:
        stop(NOT_RUN, f"{entry['file']} line {entry['line']} no longer reads '{entry['text']}'")
    lines[index] = lines[index].replace(entry["text"], entry[change])
    text = "".join(lines)
    header = re.compile(rf"^module {entry['module']}\b", re.MULTILINE)
    if len(header.findall(text)) != 1:
        stop(NOT_RUN, f"module {entry['module']} not found once in {entry['file']}")
    path.write_text(header.sub(f"module {entry['module']}_mutant", text))


def main():
    parser = argparse.ArgumentParser(description="Prove a surviving mutant equivalent at the miter outputs")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--plant", action="store_true", help="check the planted change, which must fail")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/checks/mutant_equiv")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the proof")
    args = parser.parse_args()

    for tool in ("sby", "yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            stop(NOT_RUN, f"{tool} not found")
    entry = MUTANTS[args.mutant]
    miter = MITERS / f"{entry['miter']}.sv"
    for path in [miter, ICG_MODEL, *[ROOT / name for name in entry["sources"]]]:
        if not path.is_file():
            stop(NOT_RUN, f"{path.relative_to(ROOT)} is missing")

    change = "plant" if args.plant else "mutant"
    work = args.build.resolve() / f"{args.mutant}_{change}"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    mutated_copy(entry, change, work / f"{entry['module']}_mutant.sv")

    # Arrays are mapped to registers, latches and gated clocks become logic
    # of the formal clock, and every register of both copies starts at zero.
    files = [ICG_MODEL, *[ROOT / name for name in entry["sources"]], work / f"{entry['module']}_mutant.sv", miter]
    sby = work / "equiv.sby"
    sby.write_text("\n".join([
        "[options]",
        "mode prove",
        f"timeout {args.timeout}",
        "",
        "[engines]",
        "abc pdr",
        "",
        "[script]",
        f"read_slang --top {entry['miter']} " + " ".join(path.name for path in files),
        f"hierarchy -top {entry['miter']}",
        "proc",
        "flatten",
        "memory",
        "clk2fflogic",
        "setundef -zero -init",
        "opt_clean",
        "",
        "[files]",
        *[str(path) for path in files],
        "",
    ]))

    result = subprocess.run(["sby", "-f", str(sby)], cwd=work, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / "sby.log").write_text(log)
    status = None
    for line in log.splitlines():
        found = STATUS_LINE.search(line)
        if found:
            status = found.group(1)
    if status is None:
        stop(NOT_RUN, f"sby gave no verdict, see {work / 'sby.log'}")
    if status == "PASS":
        print(f"EQUIV PASS {args.mutant} {change}: no output of {entry['miter']} differs from a start of zeros")
        return
    if status == "FAIL":
        stop(CHECK_FAILED, f"{args.mutant} {change}: outputs of {entry['miter']} differ, trace in {work}")
    stop(NOT_RUN, f"{args.mutant} {change}: sby ended {status}, see {work / 'sby.log'}")


if __name__ == "__main__":
    main()
