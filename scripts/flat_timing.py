#!/usr/bin/env python3
# ==========================================================================
# flat_timing.py  Flat setup and hold of the engine
# ==========================================================================

import argparse
import concurrent.futures
import json
import os
import pathlib
import re

from check_tools import NotRun, ROOT, main_guard, mode_constraints, need_file, run, verdict

NAME = "FLAT_TIMING"
CORNERS = ("SS", "FF")
FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")
FIGURE_LINE = re.compile(r"^flat timing: figure (\w+) (-?[\d.]+(?:e[-+]?\d+)?)$")
UNANNOTATED_LINE = re.compile(r"^flat timing: unannotated (\d+)$")
DRIVER_LINE = re.compile(r"^flat timing: unannotated driver (\S+)$")
ENDPOINT_LINE = re.compile(r"^flat timing: worst_endpoint (max|min) (\S+)$")
BLACK_BOX_LINE = re.compile(r"module (\S+) not found\. Creating black box")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ARRIVALS_LINE = re.compile(r"^flat timing: arrivals (u_tile_\d+_\d+) (\d+) hop (\d+) port (\d+) registers$")


def session(options, mode, files, corner):
    work = options.work / f"{mode}_{corner}"
    work.mkdir(parents=True, exist_ok=True)
    environment = {
        "CORNER": corner,
        "CLOCKS": options.clocks,
        "TILE_NETLIST": options.tile_netlist or str(options.tile_run / "layout/final.v"),
        "ENGINE_NETLIST": options.engine_netlist or str(options.engine_run / "layout/final.v"),
        "TILE_SPEF": (options.tile_spef or str(options.tile_run / "parasitics/{corner}.spef")).format(corner=corner),
        "ENGINE_SPEF": (options.engine_spef or str(options.engine_run / "parasitics/{corner}.spef")).format(
            corner=corner),
        "SDC": " ".join(files),
        "WORK": str(work),
        "ARRIVALS": str(work / "arrivals.csv") if mode == "func" and options.clocks == "propagated" else "",
        "EXTRA": str(options.extra or ""),
    }
    for path in ("scripts/flat_timing.tcl", environment["TILE_NETLIST"], environment["ENGINE_NETLIST"],
                 environment["TILE_SPEF"], environment["ENGINE_SPEF"], *files):
        need_file(path)
    if environment["ARRIVALS"]:
        pathlib.Path(environment["ARRIVALS"]).unlink(missing_ok=True)

    command = [os.environ.get("STA", "sta"), "-no_init", "-no_splash", "-exit", "-threads", str(options.threads),
               "scripts/flat_timing.tcl"]
    output = run(command, work / "sta.log", options.timeout, environment)
    lines = [line.strip() for line in output.splitlines()]
    if "flat timing: done" not in lines:
        raise NotRun(f"{mode} {corner}: the session stopped early, log {work / 'sta.log'}")

    result = {"mode": mode, "corner": corner, "work": str(work)}
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match:
            result[match.group(1)] = float(match.group(2))
        match = ENDPOINT_LINE.match(line)
        if match:
            result[f"worst_{'setup' if match.group(1) == 'max' else 'hold'}_endpoint"] = match.group(2)
        match = UNANNOTATED_LINE.match(line)
        if match:
            result["unannotated_drivers"] = int(match.group(1))
    missing = [name for name in FIGURES + ("unannotated_drivers",) if name not in result]
    if missing:
        raise NotRun(f"{mode} {corner}: no {', '.join(missing)} in {work / 'sta.log'}")

    # Only physical cells may link as black boxes.
    unknown = sorted({match.group(1) for match in map(BLACK_BOX_LINE.search, lines)
                      if match and not PHYSICAL.match(match.group(1))})
    if unknown:
        raise NotRun(f"{mode} {corner}: no timing view of {', '.join(unknown[:5])}")

    # A loaded tile driver without parasitics means that a copy's SPEF did not
    # map onto its instance, and the copy would be timed without wires.
    drivers = [match.group(1) for match in map(DRIVER_LINE.match, lines) if match]
    if len(drivers) != result["unannotated_drivers"]:
        raise NotRun(f"{mode} {corner}: {len(drivers)} unannotated drivers listed, "
                     f"{result['unannotated_drivers']} counted")
    inside = [driver for driver in drivers if driver.startswith("u_tile_")]
    if inside:
        raise NotRun(f"{mode} {corner}: {len(inside)} loaded drivers inside the tiles have no parasitics, "
                     f"the first {inside[0]}")

    # Every copy must have given its registers.
    if environment["ARRIVALS"]:
        copies = [match for match in map(ARRIVALS_LINE.match, lines) if match]
        if len(copies) != 16:
            raise NotRun(f"{mode} {corner}: arrivals of {len(copies)} tiles, 16 expected")
        result["arrivals"] = environment["ARRIVALS"]
        result["registers"] = {match.group(1): int(match.group(4)) for match in copies}
    return result


def body():
    parser = argparse.ArgumentParser(description="Time the engine flat with both levels' final netlists and "
                                                 "parasitics, one corner and mode a session.")
    parser.add_argument("--tile-run", type=pathlib.Path, default=ROOT / "build/signoff/tile_full",
                        help="run folder with layout/final.v and parasitics/CORNER.spef of the tile")
    parser.add_argument("--engine-run", type=pathlib.Path, default=ROOT / "build/signoff/engine_full",
                        help="the same for the top")
    parser.add_argument("--tile-netlist", help="tile netlist in place of the run folder's")
    parser.add_argument("--engine-netlist", help="top netlist in place of the run folder's")
    parser.add_argument("--tile-spef", help="tile parasitics in place of the run folder's, {corner} for SS or FF")
    parser.add_argument("--engine-spef", help="top parasitics in place of the run folder's, {corner} for SS or FF")
    parser.add_argument("--configuration", default="signoff/lu_engine.toml", help="source of the modes' SDC")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated",
                        help="ideal only for placed databases, which have no tree")
    parser.add_argument("--modes", nargs="+", help="modes to time (default every mode of the configuration)")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--extra", type=pathlib.Path, help="Tcl sourced after the SDC, for a planted case")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/own/flat_timing")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--threads", type=int, default=1, help="threads a session")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds a session")
    options = parser.parse_args()
    options.work.mkdir(parents=True, exist_ok=True)
    (options.work / "summary.json").unlink(missing_ok=True)
    if options.extra:
        need_file(options.extra, "planted case")

    modes = mode_constraints(options.configuration)
    unknown = sorted(set(options.modes or []) - set(modes))
    if unknown:
        raise NotRun(f"{options.configuration} has no mode {', '.join(unknown)}")
    sessions = [(mode, files, corner) for mode, files in modes.items() if mode in (options.modes or modes)
                for corner in options.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(session, options, *entry) for entry in sessions]
        results = [future.result() for future in futures]

    summary = {"tile_run": str(options.tile_run), "engine_run": str(options.engine_run), "clocks": options.clocks,
               "extra": str(options.extra or ""), "sessions": results}
    (options.work / "summary.json").write_text(json.dumps(summary, indent=1))

    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12} "
          f"{'unannotated':>11}")
    for result in results:
        print(f"{result['mode']:<6} {result['corner']:<6} {result['setup_wns_ps']:>10.1f} {result['setup_tns_ps']:>12.1f}"
              f" {result['hold_wns_ps']:>10.1f} {result['hold_tns_ps']:>12.1f} {result['unannotated_drivers']:>11}")

    setup = min(results, key=lambda result: result["setup_wns_ps"])
    hold = min(results, key=lambda result: result["hold_wns_ps"])
    passed = setup["setup_wns_ps"] >= 0 and hold["hold_wns_ps"] >= 0
    clocks = "" if options.clocks == "propagated" else ", ideal clocks"
    setup_at = f" at {setup['worst_setup_endpoint']}" if "worst_setup_endpoint" in setup else ""
    hold_at = f" at {hold['worst_hold_endpoint']}" if "worst_hold_endpoint" in hold else ""
    return verdict(NAME, passed,
                   f"setup WNS {setup['setup_wns_ps']:.1f} ps ({setup['mode']} {setup['corner']}{setup_at}), "
                   f"hold WNS {hold['hold_wns_ps']:.1f} ps ({hold['mode']} {hold['corner']}{hold_at}), "
                   f"TNS setup {sum(result['setup_tns_ps'] for result in results):.1f} ps "
                   f"hold {sum(result['hold_tns_ps'] for result in results):.1f} ps over {len(results)} sessions"
                   f"{clocks}")


if __name__ == "__main__":
    main_guard(NAME, body)
