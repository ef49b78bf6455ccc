#!/usr/bin/env python3
# ==========================================================================
# handoff_sdc.py  Standalone hand-off SDCs and their timing check
# ==========================================================================

import argparse
import concurrent.futures
import os
import pathlib
import re
import textwrap

from check_tools import NotRun, ROOT, main_guard, mode_constraints, need_file, run, verdict

NAME = "HANDOFF_SDC"
CORNERS = ("SS", "TT", "FF")
CONFIGURATIONS = {"lu_tile": "signoff/lu_tile.toml", "lu_engine": "signoff/lu_engine.toml"}
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
KIT_LEFS = [KIT / "lef/asap7_tech_1x_201209.lef", KIT / "lef/asap7sc7p5t_28_L_1x_220121a.lef",
            KIT / "lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
SRAM = "fakeram7_256x256"

# Figures compared between the two sessions, in ps
FIGURES = ("setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold")
TOLERANCE = 0.05

HELPER_SOURCE = re.compile(r"^\s*source\s+/opt/signoff/sdc\.tcl\s*$")
HELPER_CALL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
HELPER_WORD = re.compile(r"/opt/signoff|clock_arrival")
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
BANNER_LINE = re.compile(r"^# (\S+)\s+(.+)$")
REFERENCE_LINE = re.compile(r"^handoff sdc: reference (\w+) (\S+) (\S+)$")
FIGURE_LINE = re.compile(r"^handoff sdc: figure (\w+) (\S+)$")
ERROR_LINE = re.compile(r"^(?:Error|\[ERROR)|handoff sdc: .*(?:sources|helper)")
BLACK_BOX_LINE = re.compile(r"module (\S+) not found\. Creating black box")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
RULE = "# " + "=" * 74


def modes(level):
    found = {}
    for mode, files in mode_constraints(CONFIGURATIONS[level]).items():
        if len(files) != 1:
            raise NotRun(f"{CONFIGURATIONS[level]} gives mode {mode} {len(files)} SDC files, one expected")
        found[mode] = files[0]
    return found


# Helper calls of an SDC as (line index, variable, clock)
def helper_calls(path):
    calls = []
    for index, line in enumerate(need_file(ROOT / path, "SDC").read_text().splitlines()):
        match = HELPER_CALL.match(line)
        if match:
            calls.append((index, match.group(1), match.group(2)))
        elif HELPER_WORD.search(line) and not HELPER_SOURCE.match(line):
            raise NotRun(f"{path}:{index + 1} uses the sign-off helper in a form that is not resolved: "
                         f"{line.strip()}")
    return calls


# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The kit's clock gates pass no edge in OpenSTA while SE is held at 1, so
# in shift every register behind a gate loses its clock arrival and drops
# out of the mean. Sign-off reads the gates' clock arcs without that
# condition, and so does every session here.
def gate_libraries(work):
    folder = work / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        for vt in ("LVT", "SLVT"):
            source = need_file(KIT / f"lib/NLDM/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
            kept, dropped = [], 0
            for line in source.read_text().splitlines(keepends=True):
                if line.strip() == GATE_CONDITION and kept[-1].strip().startswith("timing_type : combinational"):
                    dropped += 1
                    continue
                kept.append(line)
            if not dropped:
                raise NotRun(f"{source} has no clock gate arc with {GATE_CONDITION}")
            (folder / source.name).write_text("".join(kept))


def libraries(options, corner):
    kit = [path for vt in ("LVT", "SLVT") for group in ("AO", "INVBUF", "OA", "SIMPLE")
           for path in sorted((KIT / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib.gz"))]
    kit += [options.work / f"liberty/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib" for vt in ("LVT", "SLVT")]
    if options.level == "lu_tile":
        return kit, []
    return (kit + [options.tile_views / f"lu_tile_{corner}.lib", KIT / f"lib/NLDM/{SRAM}.lib"],
            [options.tile_views / f"lu_tile_{corner}_min.lib"])


def environment(options, corner, session, **files):
    found, minimum = libraries(options, corner)
    lefs = []
    if session == "flow":
        lefs = KIT_LEFS + ([options.tile_views / "lu_tile.lef", KIT / f"lef/{SRAM}.lef"]
                           if options.level == "lu_engine" else [])
    for path in [*found, *minimum, *lefs, *files.values()]:
        need_file(path)
    return {"TOP": options.level, "CORNER": corner, "SESSION": session,
            "LIBS": " ".join(map(str, found)), "MIN_LIBS": " ".join(map(str, minimum)),
            "LEFS": " ".join(map(str, lefs)), **{key: str(path) for key, path in files.items()}}


# --------------------------------------------------------------------------
# Standalone SDC
# --------------------------------------------------------------------------

def resolve(options, mode, sdc, variables, corner):
    settings = environment(options, corner, "resolve", DATABASE=options.database,
                           SPEF=options.spef.format(corner=corner), SDC=ROOT / sdc)
    settings["VARIABLES"] = " ".join(variables)
    log = options.work / f"resolve_{mode}_{corner}.log"
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-exit", "-threads", "1",
               "scripts/handoff_sdc.tcl"]
    lines = run(command, log, options.timeout, settings).splitlines()
    if "handoff sdc: done" not in lines:
        raise NotRun(f"{mode} {corner}: the session stopped early, log {log}")

    references = {}
    for match in filter(None, map(REFERENCE_LINE.match, lines)):
        variable, clock, pin = match.groups()
        if pin == "-":
            raise NotRun(f"{mode} {corner}: {clock} is not propagated in {options.database}, so {variable} "
                         "has no reference register")
        references[variable] = (clock, pin)
    if set(references) != set(variables):
        raise NotRun(f"{mode} {corner}: references of {sorted(references)}, {sorted(variables)} expected")
    return references


def standalone_text(options, mode, sdc, resolved):
    lines = (ROOT / sdc).read_text().splitlines()
    banner = BANNER_LINE.match(lines[1]) if len(lines) > 2 and lines[0] == lines[2] == RULE else None
    if not banner:
        raise NotRun(f"{sdc} does not begin with its ruled banner")
    name = f"{options.level}.{mode}.sdc"
    note = (f"Written by scripts/handoff_sdc.py from {sdc} and {options.database}, and not edited by hand. "
            "Each port delay counts from a register that is written out for each corner, so the Tcl variable "
            "corner must be set to SS, TT or FF before this file is read, one corner a session.")
    text = [RULE, f"# {name}  {banner.group(2)}, standalone", RULE, "",
            *textwrap.wrap(note, 74, initial_indent="# ", subsequent_indent="# ")]

    calls = {index: (variable, clock) for index, variable, clock in helper_calls(sdc)}
    guarded = False
    for index, line in enumerate(lines[3:], start=3):
        if (HELPER_SOURCE.match(line) or index in calls) and not guarded:
            text += ["# Registers nearest the mean clock arrival at each corner",
                     "if {![info exists ::corner] || $::corner ni {SS TT FF}} {",
                     f"  error \"{name}: set corner to SS, TT or FF before reading this file\"",
                     "}"]
            guarded = True
        if HELPER_SOURCE.match(line):
            continue
        if index not in calls:
            text.append(line)
            continue
        variable, clock = calls[index]
        text.append("switch -- $::corner {")
        for corner in CORNERS:
            reference_clock, pin = resolved[corner][variable]
            if reference_clock != clock:
                raise NotRun(f"{mode} {corner}: {variable} gives clock {reference_clock}, {clock} expected")
            text.append(f"  {corner} {{ set {variable} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]] }}")
        text.append("}")

    text = "\n".join(text) + "\n"
    for number, line in enumerate(text.splitlines(), start=1):
        if HELPER_WORD.search(line):
            raise NotRun(f"{name}:{number} still uses the sign-off helper: {line.strip()}")
    return text


def write(options):
    options.out.mkdir(parents=True, exist_ok=True)
    gate_libraries(options.work)
    sessions = []
    for mode, sdc in modes(options.level).items():
        variables = [variable for _, variable, _ in helper_calls(sdc)]
        sessions += [(mode, sdc, variables, corner) for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {(mode, corner): pool.submit(resolve, options, mode, sdc, variables, corner)
                   for mode, sdc, variables, corner in sessions}
        resolved = {key: future.result() for key, future in futures.items()}

    for mode, sdc in modes(options.level).items():
        by_corner = {corner: resolved[mode, corner] for corner in CORNERS}
        path = options.out / f"{options.level}.{mode}.sdc"
        path.write_text(standalone_text(options, mode, sdc, by_corner))
        for corner in CORNERS:
            for variable, (clock, pin) in by_corner[corner].items():
                print(f"handoff sdc: {path} {corner} {variable} -clock {clock} -reference_pin {pin}")
    return 0


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

def session_files(options, mode, session):
    sdc = options.folder / f"{options.level}.{mode}.sdc" if session == "standalone" else \
        ROOT / modes(options.level)[mode]
    return {"NETLIST": options.folder / f"{options.level}.v", "SPEF": options.folder / f"{options.level}.spef",
            "SDC": sdc}


def timing(options, mode, corner, session):
    settings = environment(options, corner, session, **session_files(options, mode, session))
    log = options.work / f"{session}_{mode}_{corner}.log"
    tool = ("openroad", "OPENROAD") if session == "flow" else ("sta", "STA")
    command = [os.environ.get(tool[1], tool[0]), "-no_init", "-no_splash", "-exit", "-threads", "1",
               "scripts/handoff_sdc.tcl"]
    try:
        lines = run(command, log, options.timeout, settings).splitlines()
    except NotRun as error:
        lines = log.read_text().splitlines() if log.is_file() else []
        errors = [line for line in lines if ERROR_LINE.search(line)]
        return f"{session} session: {errors[0] if errors else error}"

    if "handoff sdc: done" not in lines:
        errors = [line for line in lines if ERROR_LINE.search(line)]
        return f"{session} session stopped early: {errors[0] if errors else 'no error given'}, log {log}"
    unknown = sorted({match.group(1) for match in map(BLACK_BOX_LINE.search, lines)
                      if match and not PHYSICAL.match(match.group(1))})
    if unknown:
        return f"{session} session: no timing view of {', '.join(unknown[:5])}, log {log}"
    figures = {match.group(1): match.group(2) for match in map(FIGURE_LINE.match, lines) if match}
    if set(figures) != set(FIGURES):
        return f"{session} session gave figures {sorted(figures)}, log {log}"
    return figures


def compare(options, mode, corner):
    flow = timing(options, mode, corner, "flow")
    alone = timing(options, mode, corner, "standalone")
    problems = [result for result in (flow, alone) if isinstance(result, str)]
    if problems:
        return mode, corner, None, None, problems

    # A session that times no register at all would agree with any other.
    for figure in ("setup", "hold"):
        for session, figures in (("flow", flow), ("standalone", alone)):
            if figures[figure] == "inf":
                problems.append(f"the {session} session times no {figure} path")
    for figure in FIGURES:
        if "inf" in (flow[figure], alone[figure]):
            same = flow[figure] == alone[figure]
        else:
            same = abs(float(flow[figure]) - float(alone[figure])) < TOLERANCE
        if not same:
            problems.append(f"{figure} {flow[figure]} ps with the flow's SDC, {alone[figure]} ps standalone")
    return mode, corner, flow, alone, problems


def difference(flow, alone):
    return max((abs(float(flow[figure]) - float(alone[figure])) for figure in FIGURES
                if "inf" not in (flow[figure], alone[figure])), default=0.0)


def check(options):
    gate_libraries(options.work)
    sessions = [(mode, corner) for mode in modes(options.level) for corner in CORNERS]
    for mode, corner in sessions:
        for session in ("flow", "standalone"):
            environment(options, corner, session, **session_files(options, mode, session))
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda entry: compare(options, *entry), sessions))

    # Worst slack in ps with each SDC, and the largest difference over every figure
    print(f"{'level':<10} {'mode':<6} {'corner':<6} {'setup flow':>11} {'standalone':>11} {'hold flow':>10} "
          f"{'standalone':>11} {'difference':>11}")
    largest = 0.0
    for mode, corner, flow, alone, problems in results:
        if flow and alone:
            largest = max(largest, difference(flow, alone))
            print(f"{options.level:<10} {mode:<6} {corner:<6} {flow['setup']:>11} {alone['setup']:>11} "
                  f"{flow['hold']:>10} {alone['hold']:>11} {difference(flow, alone):>11.4f}")
    failed = [(mode, corner, problem) for mode, corner, _, _, problems in results for problem in problems]
    for mode, corner, problem in failed:
        print(f"{NAME} FAIL {options.level} {mode} {corner}: {problem}")
    equal = len(results) - len({(mode, corner) for mode, corner, _ in failed})
    timed = sum(1 for _, _, flow, alone, _ in results if flow and alone)
    spread = f"largest difference {largest:.4f} ps" if timed else "none timed both ways"
    return verdict(NAME, not failed, f"{options.level}: {equal} of {len(results)} modes and corners equal within "
                                     f"{TOLERANCE} ps, {spread}, {options.folder}")


def body():
    parser = argparse.ArgumentParser(description="Write the standalone SDCs of a level, or time its hand-off "
                                                 "folder with them and with the flow's SDC.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="resolve the helper on the final database")
    writer.add_argument("out", type=pathlib.Path, help="folder of LEVEL.MODE.sdc")
    writer.add_argument("--database", type=pathlib.Path, required=True)
    writer.add_argument("--spef", required=True, help="parasitics of the database, {corner} for SS, TT or FF")
    checker = commands.add_parser("check", help="compare the worst slack of both SDCs on a hand-off folder")
    checker.add_argument("folder", type=pathlib.Path, help="hand-off folder of the level")
    for command in (writer, checker):
        command.add_argument("--level", choices=sorted(CONFIGURATIONS), required=True)
        command.add_argument("--tile-views", type=pathlib.Path,
                             help="folder of the tile's Liberty views and LEF, for the top")
        command.add_argument("--work", type=pathlib.Path, required=True, help="folder of the session logs")
        command.add_argument("--jobs", type=int, default=3, help="sessions at once, one thread each")
        command.add_argument("--timeout", type=float, default=1800.0, help="seconds a session")
    options = parser.parse_args()
    if options.level == "lu_engine" and not options.tile_views:
        raise NotRun("the top needs the tile's views, --tile-views")
    options.work.mkdir(parents=True, exist_ok=True)
    return write(options) if options.command == "write" else check(options)


if __name__ == "__main__":
    main_guard(NAME, body)
