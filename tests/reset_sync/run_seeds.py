#!/usr/bin/env python3
# ==========================================================================
# run_seeds.py  First flit after a ring reset, over many seeds
# ==========================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
HERE = ROOT / "tests/reset_sync"
BENCH = HERE / "lu_reset_sync_tb.sv"
SYNC_MODEL = HERE / "lu_sync.sv"
PORTS = ROOT / "tb/lu_engine_ports.svh"
MODELS = [
    ROOT / "tb/models/ICGx1_ASAP7_75t_L.sv",
    ROOT / "tb/models/fakeram7_256x256.sv",
]
THREADS = 2

# The ring reset synchronizer of the top; its misses are the ones that matter
RING_RESET_MISS = re.compile(r"^SYNC_MISS \S*\.dut\.u_sync_ring_reset at ")
VERDICT = re.compile(r"^RESET_SYNC (PASS|FAIL)\b.*")
LOST = re.compile(r"^RESET_SYNC FAIL (\d+) of ")


def stop(message):
    print(f"RESET_SYNC FAIL {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Fourth-edge flit after a ring reset with a missing first stage")
    parser.add_argument("--edge", type=int, default=4, help="edge after the release that carries the flit")
    parser.add_argument("--seeds", type=int, default=20)
    parser.add_argument("--trials", type=int, default=40, help="ring resets in each seed's run")
    parser.add_argument("--miss-percent", type=int, default=50, help="chance that a first stage misses a change")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="folder of the design's sources")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/checks/reset_sync")
    args = parser.parse_args()

    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    if shutil.which("verilator") is None:
        stop("verilator not found")
    sources = [path for path in sorted(args.rtl.resolve().glob("*.sv")) if path.name != "lu_sync.sv"]
    for path in [BENCH, SYNC_MODEL, PORTS, *MODELS]:
        if not path.is_file():
            stop(f"{path.relative_to(ROOT)} is missing")

    # Build from scratch with the model in place of rtl/lu_sync.sv
    objects = build / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint",
               "--timescale", "1ns/1ps", "--top-module", "lu_reset_sync_tb", "-Mdir", str(objects),
               f"-I{PORTS.parent}", *map(str, sources), str(SYNC_MODEL), *map(str, MODELS), str(BENCH)]
    result = subprocess.run(command, capture_output=True, text=True)
    (build / "build.log").write_text(result.stdout + result.stderr)
    binary = objects / "Vlu_reset_sync_tb"
    if result.returncode != 0 or not binary.is_file():
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        stop(f"verilator exited with {result.returncode}, see {build / 'build.log'}")

    # One run a seed
    if args.edge < 4:
        print(f"RESET_SYNC note: edge {args.edge} is earlier than the fourth, so flits must be lost "
              f"whenever the first stage misses the release")
    lost_seeds = 0
    lost_trials = 0
    misses = 0
    for seed in range(1, args.seeds + 1):
        plusargs = [f"+verilator+seed+{seed}", f"+edge={args.edge}", f"+trials={args.trials}",
                    f"+miss_percent={args.miss_percent}"]
        try:
            result = subprocess.run([str(binary), *plusargs], capture_output=True, text=True, timeout=120)
        except subprocess.TimeoutExpired:
            stop(f"seed {seed} timed out")
        output = result.stdout + result.stderr
        (build / f"seed_{seed}.log").write_text(output)
        seed_misses = sum(1 for line in output.splitlines() if RING_RESET_MISS.match(line))
        verdicts = [line for line in output.splitlines() if VERDICT.match(line)]
        if result.returncode != 0 or not verdicts:
            stop(f"seed {seed} ended without a verdict, see {build / f'seed_{seed}.log'}")
        misses += seed_misses
        print(f"seed {seed:3d}: {verdicts[-1]}, {seed_misses} missed releases")
        lost = LOST.match(verdicts[-1])
        if lost:
            lost_seeds += 1
            lost_trials += int(lost.group(1))
            for line in output.splitlines():
                if line.startswith("RESET_SYNC trial"):
                    print(f"          {line}")

    total = args.seeds * args.trials
    if misses == 0:
        print(f"RESET_SYNC FAIL no miss of dut.u_sync_ring_reset seen in {total} trials, so nothing was tested")
        sys.exit(1)
    if lost_seeds:
        print(f"RESET_SYNC FAIL edge {args.edge}: flits lost in {lost_trials} of {total} trials "
              f"({lost_seeds} of {args.seeds} seeds), {misses} releases missed by the first stage")
        sys.exit(1)
    print(f"RESET_SYNC PASS edge {args.edge}: {total} trials over {args.seeds} seeds, "
          f"{misses} with the first stage missing the release")


if __name__ == "__main__":
    main()
