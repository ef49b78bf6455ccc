#!/usr/bin/env python3
# ==========================================================================
# turnaround.py  Pivot turnaround of every leaf column
# ==========================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/turnaround/lu_turnaround_tb.sv"
PORTS = ROOT / "tb/lu_engine_ports.svh"
MODELS = [
    ROOT / "tb/models/ICGx1_ASAP7_75t_L.sv",
    ROOT / "tb/models/fakeram7_256x256.sv",
]
PANEL = ROOT / "tests/cases/full_in.hex"
PIVOTS = ROOT / "tests/cases/full_piv.hex"

COLUMNS = 64
LIMIT = 24
THREADS = 4

# Exit codes: 1 for a failed check, 2 for a run that could not be judged
CHECK_FAILED = 1
NOT_RUN = 2

COLUMN_LINE = re.compile(r"^TURNAROUND column (\d+) cycles (-?\d+)$")
FIGURE_LINE = re.compile(r"^FIGURE pivot_turnaround_max (\d+)$")
VERDICT_LINE = re.compile(r"^TURNAROUND (PASS|FAIL)\b")


def stop(code, message):
    print(f"TURNAROUND FAIL {message}")
    sys.exit(code)


def run(command, timeout, log, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        stop(NOT_RUN, f"{pathlib.Path(command[0]).name} timed out after {timeout:g} s")
    output = result.stdout + result.stderr
    log.write_text(output)
    return result.returncode, output


def main():
    parser = argparse.ArgumentParser(description="Pivot turnaround of lu_engine on the 256 x 64 panel")
    parser.add_argument("--limit", type=int, default=LIMIT, help=f"cycles allowed (default {LIMIT})")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/checks/turnaround",
                        help="work folder")
    parser.add_argument("--detail", action="store_true", help="print the event cycles of every column")
    parser.add_argument("--compile-timeout", type=float, default=600.0)
    parser.add_argument("--run-timeout", type=float, default=60.0)
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    if shutil.which("verilator") is None:
        stop(NOT_RUN, "verilator not found")
    for path in [BENCH, PORTS, PANEL, PIVOTS, *MODELS]:
        if not path.is_file():
            stop(NOT_RUN, f"{path.relative_to(ROOT)} is missing")
    sources = sorted((ROOT / "rtl").glob("*.sv"))
    if not sources:
        stop(NOT_RUN, "no RTL in rtl/")

    # Build from scratch, so a stale model is never measured
    objects = build / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    binary = objects / "Vlu_turnaround_tb"
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal",
               "--timescale", "1ps/1ps", "--top-module", "lu_turnaround_tb", "-Mdir", str(objects),
               f"-I{PORTS.parent}", *map(str, sources), *map(str, MODELS), str(BENCH)]
    code, output = run(command, args.compile_timeout, build / "build.log")
    if code != 0 or not binary.is_file():
        print("\n".join(output.splitlines()[-30:]))
        stop(NOT_RUN, f"verilator exited with {code}, see {build / 'build.log'}")
    warnings = sum(1 for line in output.splitlines() if line.startswith("%Warning"))
    if warnings:
        print(f"NOTE {warnings} Verilator warnings, see {build / 'build.log'}")

    # Run
    plusargs = [f"+panel={PANEL}", f"+pivots={PIVOTS}", f"+limit={args.limit}"]
    if args.detail:
        plusargs.append("+detail")
    code, output = run([str(binary), *plusargs], args.run_timeout, build / "run.log", cwd=build)
    print("\n".join(line for line in output.splitlines() if not line.startswith("- ")))
    if code != 0:
        stop(NOT_RUN, f"simulation exited with {code}, see {build / 'run.log'}")

    # Parse
    counts = {}
    figure = None
    verdicts = []
    for line in output.splitlines():
        line = line.strip()
        match = COLUMN_LINE.match(line)
        if match:
            column, cycles = int(match.group(1)), int(match.group(2))
            if column in counts:
                stop(CHECK_FAILED, f"column {column} reported twice")
            counts[column] = cycles
            continue
        match = FIGURE_LINE.match(line)
        if match:
            figure = int(match.group(1))
            continue
        match = VERDICT_LINE.match(line)
        if match:
            verdicts.append(line)

    if not verdicts:
        stop(NOT_RUN, f"no verdict line in the simulation output, see {build / 'run.log'}")
    if verdicts[-1].startswith("TURNAROUND FAIL") and figure is None:
        stop(CHECK_FAILED, "simulation stopped before the measurement ended")

    problems = []
    missing = [column for column in range(COLUMNS) if column not in counts]
    if missing:
        problems.append(f"columns {' '.join(map(str, missing))} missing")
    extra = sorted(column for column in counts if not 0 <= column < COLUMNS)
    if extra:
        problems.append(f"columns {' '.join(map(str, extra))} out of range")
    over = [column for column in sorted(counts) if counts[column] > args.limit]
    for column in over:
        problems.append(f"column {column} cycles {counts[column]} exceeds limit {args.limit}")
    if figure is None:
        problems.append("no FIGURE line")
    elif counts and figure != max(counts.values()):
        problems.append(f"figure {figure} differs from the largest count {max(counts.values())}")
    if verdicts[-1].startswith("TURNAROUND FAIL"):
        problems.append("the harness reported a failure")

    if problems:
        for problem in problems:
            print(f"TURNAROUND problem {problem}")
        stop(CHECK_FAILED, f"max {figure} limit {args.limit}, {len(over)} columns over the limit, "
                           f"{len(missing)} missing, {len(problems)} problems")
    print(f"TURNAROUND checked {len(counts)} columns, max {figure} against limit {args.limit}")

if __name__ == "__main__":
    main()
