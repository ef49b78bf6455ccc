#!/usr/bin/env python3
# ==========================================================================
# reset_xcheck.py  Four-state reset run of lu_engine
# ==========================================================================

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/reset_x/lu_engine_xcheck.sv"
PORTS = ROOT / "tb/lu_engine_ports.svh"
MODELS = [
    ROOT / "tb/models/ICGx1_ASAP7_75t_L.sv",
    ROOT / "tb/models/fakeram7_256x256.sv",
]

# Exit codes: 1 for a failed check, 2 for a run that could not be judged
CHECK_FAILED = 1
NOT_RUN = 2

# Removing the synchronous reset of busy_q leaves busy unknown after reset.
PLANT_FILE = "lu_sequencer.sv"
PLANT_PATTERN = re.compile(r"if \(rst\) begin\s*busy_q <= 1'b0;\s*end else if \(start\)")
PLANT_TEXT = "if (start)"


def stop(code, message):
    print(f"XCHECK FAIL {message}")
    sys.exit(code)


def plant_copy(build):
    rtl = build / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    target = rtl / PLANT_FILE
    text = target.read_text()
    planted, count = PLANT_PATTERN.subn(PLANT_TEXT, text)
    if count != 1:
        stop(NOT_RUN, f"plant site in {PLANT_FILE} matched {count} times, expected once")
    target.write_text(planted)
    print(f"PLANT {PLANT_FILE}: reset of busy_q removed in {rtl}")
    return rtl


def main():
    parser = argparse.ArgumentParser(description="Four-state reset run of lu_engine under Icarus Verilog")
    parser.add_argument("--plant", action="store_true",
                        help="run on a copy of rtl/ whose busy register has lost its reset")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl",
                        help="folder of the design's sources, such as a change's patched copy")
    parser.add_argument("--build", type=pathlib.Path, default=None,
                        help="work folder (default build/checks/xcheck or build/checks/xcheck_plant)")
    parser.add_argument("--timeout", type=float, default=300.0, help="seconds for compile and for run")
    args = parser.parse_args()

    build = args.build or ROOT / "build/checks" / ("xcheck_plant" if args.plant else "xcheck")
    build = build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(NOT_RUN, f"{tool} not found")
    for path in [BENCH, PORTS, *MODELS]:
        if not path.is_file():
            stop(NOT_RUN, f"{path.relative_to(ROOT)} is missing")

    rtl = plant_copy(build) if args.plant else args.rtl.resolve()
    sources = sorted(rtl.glob("*.sv"))
    if not sources:
        stop(NOT_RUN, f"no RTL in {rtl}")

    # Compile
    image = build / "lu_engine_xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", "lu_engine_xcheck", "-o", str(image), "-I", str(PORTS.parent),
               *map(str, sources), *map(str, MODELS), str(BENCH)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stop(NOT_RUN, f"iverilog timed out after {args.timeout:g} s")
    (build / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        # Icarus notes on sensitivity lists are left out of the excerpt
        lines = [line for line in (result.stdout + result.stderr).splitlines()
                 if "sorry: constant selects" not in line]
        print("\n".join(lines[-30:]))
        stop(NOT_RUN, f"iverilog exited with {result.returncode}, see {build / 'compile.log'}")

    # Run
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                timeout=args.timeout, cwd=build)
    except subprocess.TimeoutExpired:
        stop(NOT_RUN, f"vvp timed out after {args.timeout:g} s")
    output = result.stdout + result.stderr
    (build / "run.log").write_text(output)
    print(output, end="")

    verdicts = [line for line in output.splitlines() if line.startswith("XCHECK ")]
    if result.returncode != 0:
        stop(NOT_RUN, f"vvp exited with {result.returncode}, see {build / 'run.log'}")
    if len(verdicts) != 1:
        stop(NOT_RUN, f"expected one verdict line, found {len(verdicts)}, see {build / 'run.log'}")
    if verdicts[0].startswith("XCHECK PASS"):
        sys.exit(0)
    if verdicts[0].startswith("XCHECK FAIL"):
        sys.exit(CHECK_FAILED)
    stop(NOT_RUN, f"unparsed verdict '{verdicts[0]}'")


if __name__ == "__main__":
    main()
