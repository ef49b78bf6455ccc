#!/usr/bin/env python3
# ==========================================================================
# model_check.py  Liberty models against their routed levels
# ==========================================================================

import argparse
import concurrent.futures
import csv
import os
import pathlib
import re

from check_tools import NotRun, ROOT, main_guard, need_file, run, verdict

NAME = "MODEL_CHECK"
CORNERS = ("SS", "TT", "FF")
LIMIT_PS = 5.0
LIMIT_SHARE = 0.02
LISTED = 12

# A routed figure is timed by sta on the final netlist with its SPEF and the
# level's func SDC, with no driving cell on the inputs. Setup at an input is
# the longest data delay from the port to a capture pin plus the setup
# check, less the capture clock delay, and hold is the capture clock delay
# plus the hold check, less the shortest data delay. Clock to output is the
# latest arrival at the output from the clock edge at the clock port, and
# output hold the earliest. Insertion is the earliest and latest clock
# arrival at the registers, without derates. A model figure is timed in the
# same way through one instance of the model, with its min view for the
# earliest clock to output, and insertion is read from it.
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
TREE_KINDS = {"min_clock_tree_path": "insertion_min", "max_clock_tree_path": "insertion_max"}

# Hardened blocks, whose clock pins the insertion of a model leaves out
MACROS = "lu_tile"
FIGURE_LINE = re.compile(r"^model check: figure (\w+) (\S+) (\w+) (rise|fall) (none|-?[\d.]+)$")
COPY_LINE = re.compile(r"^model check: copy (\S+) (\w+) (\S+) (\w+) (rise|fall) (none|-?[\d.]+)$")
ROOT_LINE = re.compile(r"^model check: root (none|-?[\d.]+) (none|-?[\d.]+)$")

# What each level is judged on: the routed netlist, its parasitics by
# corner, the functional SDC, the root buffer of its clock port for the
# flat run, and the models of the blocks inside it.
LEVELS = {
    "lu_tile": {
        "netlist": "build/lu_tile/6_final.v",
        "spef": "build/lu_tile/views/lu_tile_{corner}.spef",
        "sdc": ["constraints/lu_tile.func.sdc"],
        "root": "clkbuf_0_clk/A",
        "blocks": [],
    },
    "lu_engine": {
        "netlist": "build/lu_engine/6_final.v",
        "spef": "build/lu_engine/6_final.spef",
        "sdc": ["constraints/lu_engine.func.sdc"],
        "root": "",
        "blocks": ["build/lu_tile/views/lu_tile_{corner}.lib"],
    },
}


# --------------------------------------------------------------------------
# Liberty model
# --------------------------------------------------------------------------

# Yields (name, body) of each brace group that opens with keyword
def groups(text, keyword):
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', text):
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise NotRun(f"unbalanced braces after {keyword}({match.group(1)})")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


# A scalar, or a load table read at the given load
def table_value(body, name, load):
    match = re.search(rf'\b{name}\s*\(\s*(\w+)\s*\)\s*\{{([^}}]*)\}}', body)
    if not match:
        return None
    values = [float(value) for value in re.search(r'values\s*\(\s*"([^"]+)"', match.group(2)).group(1).split(",")]
    if match.group(1) == "scalar":
        return values[0]
    index = [float(value) for value in re.search(r'index_1\s*\(\s*"([^"]+)"', match.group(2)).group(1).split(",")]
    if len(index) != len(values):
        raise NotRun(f"table {name} has {len(index)} indices and {len(values)} values")
    for low in range(len(index) - 1):
        if index[low] <= load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


# The ports of the model cell and every arc, {(kind, port, clock, edge): ps}
def read_model(path, cell_name, load):
    text = need_file(path, "Liberty model").read_text()
    bus_types = {name: (int(re.search(r"bit_from\s*:\s*(\d+)", body).group(1)),
                        int(re.search(r"bit_to\s*:\s*(\d+)", body).group(1)))
                 for name, body in groups(text, "type")}
    cells = dict(groups(text, "cell"))
    if cell_name not in cells:
        raise NotRun(f"{path} has no cell {cell_name}")
    cell = cells[cell_name]

    ports = {}
    for name, body in groups(cell, "bus"):
        bus_type = re.search(r"bus_type\s*:\s*(\w+)", body).group(1)
        ports[name] = (re.search(r"direction\s*:\s*(\w+)", body).group(1), bus_types[bus_type])

    arcs = {}
    for name, body in groups(cell, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        if "[" not in name and name not in ("VDD", "VSS"):
            ports[name] = (direction, None)
        timings = list(groups(body, "timing"))
        if len(timings) != body.count("timing()") + body.count("timing ()"):
            raise NotRun(f"{path}: pin {name} has a timing group that was not read")
        for _, timing in timings:
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            kind = kind.group(1) if kind else "combinational"
            if kind in TREE_KINDS:
                arcs[(TREE_KINDS[kind], name, name, "rise")] = table_value(timing, "cell_rise", load)
                continue
            if kind not in KINDS:
                raise NotRun(f"{path}: pin {name} has a {kind} arc, which the check does not read")
            clock = re.search(r'related_pin\s*:\s*"(\w+)"', timing).group(1)
            found = 0
            for edge in ("rise", "fall"):
                value = table_value(timing, f"{edge}_constraint" if KINDS[kind] != "clock_to_output"
                                    else f"cell_{edge}", load)
                if value is not None:
                    arcs[(KINDS[kind], name, clock, edge)] = value
                    if KINDS[kind] == "clock_to_output":
                        arcs[("output_hold", name, clock, edge)] = value
                    found += 1
            if not found:
                raise NotRun(f"{path}: the {kind} arc of pin {name} has no values that the check reads")
    if not arcs:
        raise NotRun(f"{path} has no timing arcs")
    return ports, arcs


# A netlist that holds one instance of the model, port for port
def write_wrapper(path, cell_name, ports):
    names = sorted(ports)
    lines = [f"module {cell_name}_model_check ({', '.join(names)});"]
    for name in names:
        direction, bits = ports[name]
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {cell_name} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# The min view beside a view, with the earliest clock to output
def min_view(path):
    path = pathlib.Path(path)
    return path.with_name(f"{path.stem}_min{path.suffix}")


# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------

def session(options, label, environment):
    log = options.work / f"{label}.log"
    command = [os.environ.get("STA", "sta"), "-no_init", "-no_splash", "-exit", "-threads", str(options.threads),
               "scripts/model_check.tcl"]
    environment = dict(environment, SCRATCH=options.work / label)
    output = run(command, log, options.timeout, {key: str(value) for key, value in environment.items()})
    lines = [line.strip() for line in output.splitlines()]
    if "model check: done" not in lines:
        raise NotRun(f"{label}: the session stopped early, log {log}")
    figures, copies, root = {}, {}, None
    for line in lines:
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.groups()[:4]] = None if match.group(5) == "none" else float(match.group(5))
        match = COPY_LINE.match(line)
        if match:
            copies[(match.group(1),) + match.groups()[1:5]] = None if match.group(6) == "none" else float(
                match.group(6))
        match = ROOT_LINE.match(line)
        if match:
            root = [None if value == "none" else float(value) for value in match.groups()]
    return {"figures": figures, "copies": copies, "root": root, "log": str(log)}


def level_sessions(options, level, corner):
    setup = LEVELS[level]
    model = pathlib.Path(options.model.format(level=level, corner=corner))
    ports, arcs = read_model(model, level, options.load)
    if options.kinds:
        arcs = {key: value for key, value in arcs.items() if key[0] in options.kinds}
    wrapper = options.work / f"{level}_model_check.v"
    write_wrapper(wrapper, level, ports)
    listing = options.work / f"{level}_{corner}_arcs.txt"
    listing.write_text("".join(f"{' '.join(key)}\n" for key in sorted(arcs)))

    blocks = [block.format(corner=corner) for block in setup["blocks"]]
    block_mins = [str(min_view(block)) for block in blocks if min_view(block).exists()]
    model_mins = [str(min_view(model))] if min_view(model).exists() else []
    spef = setup["spef"].format(corner=corner)
    for path in (setup["netlist"], spef, *setup["sdc"], *blocks):
        need_file(path)
    common = {"CORNER": corner, "SDC": " ".join(setup["sdc"]), "ARCS": listing, "ROOT": setup["root"],
              "MACROS": MACROS}
    routed = session(options, f"{level}_{corner}_routed", dict(
        common, SESSION="routed", LIBS=" ".join(blocks), MIN_LIBS=" ".join(block_mins), NETLISTS=setup["netlist"],
        TOP=level, SPEF=spef))
    timed = session(options, f"{level}_{corner}_model", dict(
        common, SESSION="model", LIBS=" ".join(blocks + [str(model)]), MIN_LIBS=" ".join(block_mins + model_mins),
        NETLISTS=wrapper, TOP=f"{level}_model_check"))
    return {"level": level, "corner": corner, "model": str(model), "arcs": arcs, "routed": routed, "timed": timed}


def flat_session(options, corner):
    environment = {
        "CORNER": corner, "SESSION": "flat", "LIBS": "", "TOP": "lu_engine", "ROOT": LEVELS["lu_tile"]["root"],
        "MACROS": MACROS,
        "NETLISTS": f"{options.flat_tile_netlist} {options.flat_engine_netlist}",
        "SPEF": options.flat_engine_spef.format(corner=corner),
        "TILE_SPEF": options.flat_tile_spef.format(corner=corner),
        "SDC": " ".join(LEVELS["lu_engine"]["sdc"]), "MIN_LIBS": "",
    }
    for path in (options.flat_tile_netlist, options.flat_engine_netlist, environment["SPEF"],
                 environment["TILE_SPEF"]):
        need_file(path, "flat run input")
    listing = options.work / f"flat_{corner}_arcs.txt"
    listing.write_text("insertion_max clk clk rise\n")
    environment["ARCS"] = listing
    result = session(options, f"flat_{corner}", environment)
    if len({key[0] for key in result["copies"]}) != 16:
        raise NotRun(f"flat {corner}: insertion of {len({key[0] for key in result['copies']})} copies, 16 expected")
    return result


# --------------------------------------------------------------------------
# Judgement
# --------------------------------------------------------------------------

def allowed(routed):
    return max(LIMIT_PS, LIMIT_SHARE * abs(routed))


def compare(rows, level, corner, against, arcs, measured, timed):
    for key, value in sorted(arcs.items()):
        kind, port, clock, edge = key
        routed = measured.get(key, "missing")
        model = value if kind.startswith("insertion") else timed.get(key, "missing")
        if routed == "missing" or model == "missing":
            problem = "not measured"
        elif routed is None or model is None:
            problem = "no path"
        else:
            problem = "" if abs(model - routed) <= allowed(routed) else "miss"
        rows.append({"level": level, "corner": corner, "against": against, "kind": kind, "port": port,
                     "clock": clock, "edge": edge,
                     "routed_ps": routed if isinstance(routed, float) else "",
                     "model_ps": model if isinstance(model, float) else "",
                     "deviation_ps": model - routed if not problem or problem == "miss" else "",
                     "allowed_ps": allowed(routed) if isinstance(routed, float) else "",
                     "problem": problem})


def body():
    parser = argparse.ArgumentParser(description="Time each level's Liberty model against the level's routed "
                                                 "netlist and parasitics, and the tile's against the flat run.")
    parser.add_argument("--levels", nargs="+", choices=tuple(LEVELS), default=list(LEVELS))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--model", default="build/{level}/views/{level}_{corner}.lib",
                        help="model of each level and corner")
    parser.add_argument("--kinds", nargs="+", choices=("setup", "hold", "clock_to_output", "output_hold",
                                                       "insertion_min", "insertion_max"),
                        help="judge these kinds of arc only (default every kind)")
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF, as the SDC sets it")
    parser.add_argument("--flat", action="store_true", help="hold the tile's model to the flat run too")
    parser.add_argument("--flat-tile-netlist", default="build/signoff/tile_full/layout/final.v")
    parser.add_argument("--flat-engine-netlist", default="build/signoff/engine_full/layout/final.v")
    parser.add_argument("--flat-tile-spef", default="build/signoff/tile_full/parasitics/{corner}.spef")
    parser.add_argument("--flat-engine-spef", default="build/signoff/engine_full/parasitics/{corner}.spef")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build/own/model_check")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--threads", type=int, default=2, help="threads a session")
    parser.add_argument("--timeout", type=float, default=3600.0, help="seconds a session")
    options = parser.parse_args()
    options.work.mkdir(parents=True, exist_ok=True)
    (options.work / "figures.csv").unlink(missing_ok=True)
    need_file(ROOT / "scripts/model_check.tcl", "session script")

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = [pool.submit(level_sessions, options, level, corner)
                for level in options.levels for corner in options.corners]
        results = [job.result() for job in jobs]
        flats = {}
        if options.flat:
            if "lu_tile" not in options.levels:
                raise NotRun("the flat run judges the tile's model, and --levels leaves the tile out")
            jobs = {corner: pool.submit(flat_session, options, corner) for corner in options.corners}
            flats = {corner: job.result() for corner, job in jobs.items()}

    rows = []
    for result in results:
        compare(rows, result["level"], result["corner"], "routed", result["arcs"],
                result["routed"]["figures"], result["timed"]["figures"])
        if result["level"] == "lu_tile" and result["corner"] in flats:
            root = result["routed"]["root"]
            if not root or None in root:
                raise NotRun(f"lu_tile {result['corner']}: no clock arrival at the root buffer in the routed run")
            copies = flats[result["corner"]]["copies"]
            tree = {key: value for key, value in result["arcs"].items() if key[0].startswith("insertion")}
            for tile in sorted({key[0] for key in copies}):
                measured = {key[1:]: value for key, value in copies.items() if key[0] == tile}
                rows_before = len(rows)
                compare(rows, "lu_tile", result["corner"], f"flat {tile}", tree, measured, {})
                for row in rows[rows_before:]:
                    if row["routed_ps"] != "":
                        offset = root[0] if row["kind"] == "insertion_min" else root[1]
                        row["routed_ps"] += offset
                        row["deviation_ps"] = row["model_ps"] - row["routed_ps"]
                        row["allowed_ps"] = allowed(row["routed_ps"])
                        row["problem"] = "" if abs(row["deviation_ps"]) <= row["allowed_ps"] else "miss"

    with open(options.work / "figures.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    # Table of the worst arc of each kind
    print(f"{'level':<10} {'corner':<6} {'against':<17} {'kind':<16} {'arcs':>5} {'misses':>6} "
          f"{'worst port':<20} {'edge':<4} {'routed':>9} {'model':>9} {'dev':>8}")
    summary = {}
    for row in rows:
        key = (row["level"], row["corner"], row["against"].split()[0], row["kind"])
        entry = summary.setdefault(key, {"arcs": 0, "misses": 0, "worst": None})
        entry["arcs"] += 1
        if row["problem"]:
            entry["misses"] += 1
        if row["deviation_ps"] != "" and (entry["worst"] is None or
                                          abs(row["deviation_ps"]) > abs(entry["worst"]["deviation_ps"])):
            entry["worst"] = row
    for (level, corner, against, kind), entry in summary.items():
        worst = entry["worst"]
        if worst:
            print(f"{level:<10} {corner:<6} {worst['against'] if against == 'flat' else against:<17} {kind:<16} "
                  f"{entry['arcs']:>5} {entry['misses']:>6} {worst['port']:<20} {worst['edge']:<4} "
                  f"{worst['routed_ps']:>9.1f} {worst['model_ps']:>9.1f} {worst['deviation_ps']:>+8.1f}")
        else:
            print(f"{level:<10} {corner:<6} {against:<17} {kind:<16} {entry['arcs']:>5} {entry['misses']:>6}")

    misses = [row for row in rows if row["problem"]]
    unmeasured = [row for row in misses if row["problem"] != "miss"]
    for row in sorted(misses, key=lambda row: -abs(row["deviation_ps"] or 1e9))[:LISTED]:
        figure = (f"routed {row['routed_ps']:.1f} ps, model {row['model_ps']:.1f} ps, allowed "
                  f"{row['allowed_ps']:.1f} ps" if row["problem"] == "miss" else row["problem"])
        print(f"miss {row['level']} {row['corner']} {row['against']} {row['kind']} {row['port']} {row['clock']} "
              f"{row['edge']}: {figure}")

    judged = [row for row in rows if row["deviation_ps"] != ""]
    if not judged:
        raise NotRun(f"no arc was measured in both sessions, logs in {options.work}")
    worst = max(judged, key=lambda row: abs(row["deviation_ps"]))
    corners = ", ".join(options.corners)
    return verdict(NAME, not misses,
                   f"{len(misses)} of {len(rows)} arcs outside {LIMIT_PS:g} ps or {LIMIT_SHARE:.0%}"
                   f"{f' ({len(unmeasured)} not measured)' if unmeasured else ''}, worst {worst['deviation_ps']:+.1f} ps "
                   f"at {worst['level']} {worst['kind']} {worst['port']} {worst['edge']} ({worst['corner']}, "
                   f"{worst['against']}), corners {corners}{', flat' if options.flat else ''}")


if __name__ == "__main__":
    main_guard(NAME, body)
