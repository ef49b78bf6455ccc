#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py  Scan shift simulation of the routed netlists
# ==========================================================================

import argparse
import collections
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH_DIR = ROOT / "tests/scan_shift"
CHECKER = BENCH_DIR / "scan_chain_check.sv"
OWN_MODELS = BENCH_DIR / "models"
SRAM_MODEL = ROOT / "tb/models/fakeram7_256x256.sv"
PORTS_DIR = ROOT / "tb"

KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]
THRESHOLDS = ["R", "L", "SL"]

TILE_ROWS = 4
TILE_CHAINS = 2
ARRAY_CHAINS = 8
ENGINE_CHAINS = 11

# Exit codes: 1 for a failed check, 2 for a run that could not be judged
CHECK_FAILED = 1
NOT_RUN = 2


class NotRun(Exception):
    pass


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

def write_cell_library(path):
    """Kit models of the logic cells and own models of the sequential cells.

    The kit ships RVT models only, so every module is copied for each
    threshold voltage that the netlists use.
    """
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    sources = [kit / name for name in KIT_FILES] + sorted(OWN_MODELS.glob("*.v"))
    modules = {}
    for source in sources:
        if not source.is_file():
            raise NotRun(f"cell model {source} is missing")
        for module in re.findall(r"^module\b.*?^endmodule\b", source.read_text(), re.M | re.S):
            modules[re.match(r"module\s+(\w+)", module).group(1)] = module

    lines = ["// Written by scripts/scan_shift.py from the kit's RVT models and tests/scan_shift/models",
             "`timescale 1ns/10ps"]
    for name, module in modules.items():
        for threshold in THRESHOLDS:
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", module, count=1))
    path.write_text("\n\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

def clean(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


def write_netlist(odb, path, work):
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {path}\n")
    log = work / "write_netlist.log"
    with log.open("w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not path.is_file():
        raise NotRun(f"openroad could not write a netlist from {odb} (see {log})")


def netlist_source(level, netlist, odb, work):
    if netlist:
        if not netlist.is_file():
            raise NotRun(f"netlist {netlist} does not exist")
        return netlist
    if not odb.is_file():
        raise NotRun(f"{odb} does not exist, so there is no routed netlist")
    path = work / f"{level}.v"
    write_netlist(odb.resolve(), path, work)
    return path


def parse_modules(text):
    """Map module name to its list of (cell, instance, pins)."""
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
        instances = []
        for statement in match.group(2).split(";"):
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$",
                             statement, re.S)
            if not found or found.group(1) in ("input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)",
                                                                  found.group(3), re.S)}
            instances.append((found.group(1), clean(found.group(2)), pins))
        modules[match.group(1)] = instances
    return modules


def scan_flops(instances):
    return {name: pins for cell, name, pins in instances if cell.startswith("SDF")}


# --------------------------------------------------------------------------
# Chain reports
# --------------------------------------------------------------------------

def read_chains(path):
    """Rows of chain, order and instance, after comments and a title row."""
    if not path.is_file():
        raise NotRun(f"chain report {path} does not exist")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].replace(",", " ").split()
        if not fields:
            continue
        if not fields[0].isdigit():
            continue
        if len(fields) != 3 or not fields[1].isdigit():
            raise NotRun(f"{path}:{number} is not 'chain order instance': {line.strip()}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), clean(fields[-1])))
    if not chains:
        raise NotRun(f"chain report {path} lists no chain")
    ordered = {}
    for chain, entries in chains.items():
        entries.sort()
        orders = [order for order, _ in entries]
        if orders != list(range(orders[0], orders[0] + len(orders))):
            raise NotRun(f"{path}: chain {chain} orders are not consecutive")
        ordered[chain] = [name for _, name in entries]
    return ordered


def check_cover(level, chains, flops, problems):
    """Every scan flop of the netlist is on exactly one reported chain."""
    listed = [name for names in chains.values() for name in names]
    missing = sorted(set(flops) - set(listed))
    unknown = sorted(set(listed) - set(flops))
    twice = sorted(name for name, count in collections.Counter(listed).items() if count > 1)
    if missing:
        problems.append(f"{level}: {len(missing)} scan flops on no chain, first {missing[0]}")
    if unknown:
        problems.append(f"{level}: {len(unknown)} reported instances are not scan flops, first {unknown[0]}")
    if twice:
        problems.append(f"{level}: {len(twice)} instances reported twice, first {twice[0]}")


# --------------------------------------------------------------------------
# Planted fault
# --------------------------------------------------------------------------

def plant(text, chain, names, flops):
    """Move the SI of one flop in the middle of a chain past its predecessor."""
    middle = len(names) // 2
    if middle < 2:
        raise NotRun(f"chain {chain} is too short for the planted fault")
    victim = names[middle]
    source = names[middle - 2]
    new_net = flops[source].get("QN")
    old_net = flops[victim].get("SI")
    if not new_net or not old_net:
        raise NotRun(f"cannot find SI of {victim} or QN of {source}")
    escaped = re.escape(victim)
    pattern = re.compile(r"(\s\\?" + escaped + r"\s*\((?:[^;]*?))\.SI\(\s*" + re.escape(old_net) + r"\s*\)", re.S)
    # An escaped identifier ends at white space, so keep one before the bracket
    planted, count = pattern.subn(lambda found: found.group(1) + f".SI({new_net} )", text, count=1)
    if count != 1:
        raise NotRun(f"plant site {victim} not found in the netlist")
    print(f"PLANT chain {chain}: SI of {victim} moved from {old_net} to {new_net} (QN of {source})")
    return planted


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

def simulate(level, sources, lengths, work, args):
    if shutil.which("verilator") is None:
        raise NotRun("verilator not found")
    top = f"{level}_scan_tb"
    bench = BENCH_DIR / f"{top}.sv"
    objects = work / "obj"
    binary = objects / f"V{top}"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps", "--x-initial", "unique",
               "-j", str(args.jobs), "--top-module", top, "--Mdir", str(objects), f"-I{PORTS_DIR}",
               *map(str, sources), str(CHECKER), str(bench)]
    build_log = work / "build.log"
    with build_log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0 or not binary.is_file():
        raise NotRun(f"verilator failed on {level} (see {build_log})")

    # Flops start from a random state, so nothing before the fill is judged
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    plusargs += ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    run_log = work / "run.log"
    try:
        with run_log.open("w") as handle:
            subprocess.run([str(binary), *plusargs], stdout=handle, stderr=subprocess.STDOUT,
                           timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise NotRun(f"simulation of {level} ran past {args.timeout:.0f} s")
    output = run_log.read_text()
    if "SCAN RUN END" not in output:
        raise NotRun(f"simulation of {level} did not finish (see {run_log})")
    results = {}
    for chain, verdict, text in re.findall(r"^CHAIN (\d+) (PASS|FAIL) (.*)$", output, re.M):
        results[int(chain)] = (verdict, text)
    return results


# --------------------------------------------------------------------------
# Levels
# --------------------------------------------------------------------------

def run_level(level, args):
    work = (args.work / (level + ("_plant" if args.plant else ""))).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    cells = work / "cells.v"
    write_cell_library(cells)
    sources = [cells]
    problems = []

    tile_netlist = netlist_source("lu_tile", args.tile_netlist, args.tile_odb, work)
    tile_text = tile_netlist.read_text()
    tile_modules = parse_modules(tile_text)
    if "lu_tile" not in tile_modules:
        raise NotRun(f"{tile_netlist} holds no module lu_tile")
    tile_flops = scan_flops(tile_modules["lu_tile"])
    tile_chains = read_chains(args.tile_chains)
    if sorted(tile_chains) != list(range(TILE_CHAINS)):
        problems.append(f"lu_tile: report lists chains {sorted(tile_chains)}, expected 0 and 1")
    check_cover("lu_tile", tile_chains, tile_flops, problems)
    tile_lengths = {chain: len(tile_chains.get(chain, [])) for chain in range(TILE_CHAINS)}

    if level == "lu_tile":
        if args.plant:
            tile_text = plant(tile_text, args.plant_chain, tile_chains[args.plant_chain], tile_flops)
        path = work / "lu_tile_netlist.v"
        path.write_text(tile_text)
        sources.append(path)
        lengths = tile_lengths
    else:
        netlist = netlist_source("lu_engine", args.engine_netlist, args.engine_odb, work)
        text = netlist.read_text()
        modules = parse_modules(text)
        if "lu_engine" not in modules:
            raise NotRun(f"{netlist} holds no module lu_engine")
        flops = scan_flops(modules["lu_engine"])
        chains = read_chains(args.engine_chains)
        for chain in range(ARRAY_CHAINS, ENGINE_CHAINS):
            if chain not in chains:
                problems.append(f"lu_engine: report lists no chain {chain}")
        if any(chain >= ENGINE_CHAINS for chain in chains):
            problems.append(f"lu_engine: report lists chains {sorted(chains)}, expected 0 to 10")
        check_cover("lu_engine", chains, flops, problems)
        tiles = [name for cell, name, _ in modules["lu_engine"] if cell == "lu_tile"]
        if len(tiles) != TILE_ROWS * ARRAY_CHAINS // TILE_CHAINS:
            problems.append(f"lu_engine: {len(tiles)} lu_tile instances, expected 16")

        # An array chain runs through the four tiles of its tile column
        lengths = {}
        for chain in range(ENGINE_CHAINS):
            lengths[chain] = len(chains.get(chain, []))
            if chain < ARRAY_CHAINS:
                lengths[chain] += TILE_ROWS * tile_lengths[chain % TILE_CHAINS]
        if args.plant:
            text = plant(text, args.plant_chain, chains[args.plant_chain], flops)
        tile_path = work / "lu_tile_netlist.v"
        tile_path.write_text(tile_text)
        path = work / "lu_engine_netlist.v"
        path.write_text(text)
        sources += [SRAM_MODEL, tile_path, path]

    results = simulate(level, sources, lengths, work, args)
    failed = []
    for chain in sorted(lengths):
        verdict, detail = results.get(chain, ("FAIL", "no result"))
        print(f"CHAIN {level} {chain} {verdict} {detail}")
        if verdict != "PASS":
            failed.append(chain)
            problems.append(f"{level}: chain {chain} {detail}")
    return lengths, failed, problems


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the routed netlists under Verilator")
    parser.add_argument("levels", nargs="*", default=["lu_tile", "lu_engine"], choices=["lu_tile", "lu_engine"])
    parser.add_argument("--tile-odb", type=pathlib.Path, default=ROOT / "build/lu_tile/6_final.odb")
    parser.add_argument("--tile-netlist", type=pathlib.Path, help="netlist to use instead of the database's")
    parser.add_argument("--tile-chains", type=pathlib.Path, default=ROOT / "build/lu_tile/reports/scan_chains.txt")
    parser.add_argument("--engine-odb", type=pathlib.Path, default=ROOT / "build/lu_engine/6_final.odb")
    parser.add_argument("--engine-netlist", type=pathlib.Path, help="netlist to use instead of the database's")
    parser.add_argument("--engine-chains", type=pathlib.Path,
                        default=ROOT / "build/lu_engine/reports/scan_chains.txt")
    parser.add_argument("--plant", action="store_true",
                        help="move one SI connection in a copy of the netlist; the run must then fail")
    parser.add_argument("--plant-chain", type=int, default=1, help="chain of the planted fault")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/function/scan_shift")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for the build and for the run")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs for verilator")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    args = parser.parse_args()

    status = 0
    summaries = []
    for level in args.levels:
        try:
            lengths, failed, problems = run_level(level, args)
        except (NotRun, subprocess.TimeoutExpired) as error:
            print(f"PROBLEM {level} not run: {error}")
            summaries.append(f"{level} not run")
            status = max(status, NOT_RUN)
            continue
        for problem in problems:
            print(f"PROBLEM {problem}")
        if problems:
            status = max(status, CHECK_FAILED)
        summary = f"{level} {len(lengths)} chains (" + " ".join(str(lengths[c]) for c in sorted(lengths)) + ")"
        if failed:
            summary += " failing " + " ".join(str(chain) for chain in failed)
        elif problems:
            summary += f" with {len(problems)} problems"
        summaries.append(summary)
    print(f"SCAN SHIFT {'FAIL' if status else 'PASS'} " + ", ".join(summaries))
    sys.exit(status)


if __name__ == "__main__":
    main()
