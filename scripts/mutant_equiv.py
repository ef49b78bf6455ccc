#!/usr/bin/env python3
# ==========================================================================
# mutant_equiv.py  Formal check of a mutant against the RTL
# ==========================================================================

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MITERS = ROOT / "tests/mutant_equiv"
ICG_MODEL = ROOT / "tb/models/ICGx1_ASAP7_75t_L.sv"

# Exit codes: 1 for a failed check, 2 for a run that could not be judged
CHECK_FAILED = 1
NOT_RUN = 2

# Each mutant has one or more checks. A check names its miter top, the RTL
# files that the miter reads, and one line of one file with its exact text,
# the mutant's version of it and a plant, which is a change of that line
# that the check must catch. A mutant version of None keeps the line. A
# side-by-side check reads the changed file as a second module with the
# suffix _mutant, and the other checks read it in place of the original.
MUTANTS = {
    "feed_b_push": [
        {
            "miter": "lu_push_miter",
            "sources": ["rtl/lu_clock_gate.sv", "rtl/lu_feed_b.sv", "rtl/lu_writeback.sv"],
            "file": "rtl/lu_feed_b.sv",
            "module": "lu_feed_b",
            "side": True,
            "line": 206,
            "text": "push_s  <= {push_s[1], shift_request && shift_push};",
            "mutant": "push_s  <= {push_s[1], 1'b1 && shift_push};",
            "plant": "push_s  <= {push_s[1], shift_request || shift_push};",
        },
    ],
    "feed_a_rank": [
        {
            "miter": "lu_rank_gap",
            "sources": ["rtl/lu_clock_gate.sv", "rtl/lu_sequencer.sv", "rtl/lu_feed_a.sv"],
            "file": "rtl/lu_sequencer.sv",
            "module": "lu_sequencer",
            "side": False,
            "line": 1203,
            "text": "rank_valid      <= rank_next;",
            "mutant": None,
            "plant": "rank_valid      <= rank_next || step_next;",
        },
        {
            "miter": "lu_rank_miter",
            "sources": ["rtl/lu_clock_gate.sv", "rtl/lu_feed_a.sv"],
            "file": "rtl/lu_feed_a.sv",
            "module": "lu_feed_a",
            "side": True,
            "line": 245,
            "text": "if (rank_valid_q && (rank_lane_q == 3'(p))) begin",
            "mutant": "if (rank_valid_q && (1'b1)) begin",
            "plant": "if (rank_valid_q && (rank_lane_q == 3'(7 - p))) begin",
        },
        {
            "miter": "lu_operand_miter",
            "sources": ["rtl/lu_clock_gate.sv", "rtl/lu_pe.sv", "rtl/lu_tile.sv"],
            "file": "rtl/lu_pe.sv",
            "module": "lu_pe",
            "side": False,
            "line": 372,
            "text": "assign write0 = apply & add_valid_q & ~add_select_q;",
            "mutant": None,
            "plant": "assign write0 = apply & ~add_select_q;",
        },
    ],
}

STATUS_LINE = re.compile(r"^SBY .*DONE \((\w+), rc=(\d+)\)")


def stop(code, message):
    print(f"EQUIV FAIL {message}")
    sys.exit(code)


class NotRun(Exception):
    pass


def changed_copy(check, change, path):
    source = ROOT / check["file"]
    lines = source.read_text().splitlines(keepends=True)
    index = check["line"] - 1
    if index >= len(lines) or lines[index].strip() != check["text"]:
        raise NotRun(f"{check['file']} line {check['line']} no longer reads '{check['text']}'")
    if check[change] is not None:
        lines[index] = lines[index].replace(check["text"], check[change])
    text = "".join(lines)
    header = re.compile(rf"^module {check['module']}\b", re.MULTILINE)
    if len(header.findall(text)) != 1:
        raise NotRun(f"module {check['module']} not found once in {check['file']}")
    if check["side"]:
        text = header.sub(f"module {check['module']}_mutant", text)
    path.write_text(text)


def prove(name, check, change, build, timeout):
    miter = MITERS / f"{check['miter']}.sv"
    sources = [ROOT / source for source in check["sources"]]
    for path in [miter, ICG_MODEL, *sources]:
        if not path.is_file():
            raise NotRun(f"{path.relative_to(ROOT)} is missing")

    work = build / f"{name}_{change}" / check["miter"]
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    changed = work / Path(check["file"]).name
    if check["side"]:
        changed = work / f"{check['module']}_mutant.sv"
    changed_copy(check, change, changed)
    if check["side"]:
        sources.append(changed)
    else:
        sources = [changed if path == ROOT / check["file"] else path for path in sources]

    # Arrays are mapped to registers, cells that the two copies share are
    # merged, latches and gated clocks become logic of the formal clock, and
    # every register starts at zero.
    files = [ICG_MODEL, *sources, miter]
    sby = work / "equiv.sby"
    sby.write_text("\n".join([
        "[options]",
        "mode prove",
        f"timeout {timeout}",
        "",
        "[engines]",
        "abc pdr",
        "",
        "[script]",
        f"read_slang --top {check['miter']} " + " ".join(path.name for path in files),
        f"hierarchy -top {check['miter']}",
        "proc",
        "flatten",
        "memory",
        "opt_merge",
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
        raise NotRun(f"sby gave no verdict, see {work / 'sby.log'}")
    return status, work


def main():
    parser = argparse.ArgumentParser(description="Prove a surviving mutant equivalent at the miter outputs")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--plant", action="store_true", help="check the planted changes, which must fail")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/mutant_equiv")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    args = parser.parse_args()

    for tool in ("sby", "yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            stop(NOT_RUN, f"{tool} not found")

    change = "plant" if args.plant else "mutant"
    failed = False
    not_run = False
    for check in MUTANTS[args.mutant]:
        label = f"{args.mutant} {change} {check['miter']}"
        started = time.monotonic()
        try:
            status, work = prove(args.mutant, check, change, args.build.resolve(), args.timeout)
        except NotRun as error:
            print(f"EQUIV FAIL {label}: {error}")
            not_run = True
            continue
        seconds = time.monotonic() - started
        if status == "PASS":
            print(f"EQUIV PASS {label}: no assertion of {check['miter']} fails from a start of zeros ({seconds:.0f} s)", flush=True)
        elif status == "FAIL":
            print(f"EQUIV FAIL {label}: assertions of {check['miter']} fail, trace in {work} ({seconds:.0f} s)", flush=True)
            failed = True
        else:
            print(f"EQUIV FAIL {label}: sby ended {status}, see {work / 'sby.log'}")
            not_run = True
    if not_run:
        sys.exit(NOT_RUN)
    if failed:
        sys.exit(CHECK_FAILED)


if __name__ == "__main__":
    main()
