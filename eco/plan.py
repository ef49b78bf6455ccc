#!/usr/bin/env python3
# ==========================================================================
# plan.py  Spare groups and spare cells for a change's cone
# ==========================================================================

import argparse
import collections
import itertools
import math
import pathlib
import re
import sys

# Groups whose centres lie this close are neighbours (the west column's
# pitch is 32 um).
NEIGHBOUR_UM = 40.0

# Only groups this close to a splice point are candidates.
NEAR_UM = 150.0

# Candidates shown in a refusal
SHOWN = 4

# Wire estimate for the slack test: a weak spare driver and its wire, per
# um of Manhattan distance, and one spare gate.
WIRE_PS_PER_UM = 1.5
GATE_PS = 30.0

# A kind that runs short may be built from another spare with inputs tied
# together: kind -> [(substitute, {substitute pin: cone pin})].
SUBSTITUTES = {
    "INVx1": [("NOR2xp33", {"A": "A", "B": "A", "Y": "Y"}),
              ("NAND2xp5", {"A": "A", "B": "A", "Y": "Y"})],
    "NAND2xp5": [("OAI21xp5", {"A1": "A", "A2": "A", "B": "B", "Y": "Y"})],
    "NOR2xp33": [("AOI21xp5", {"A1": "A", "A2": "A", "B": "B", "Y": "Y"})],
}

SUFFIX = "_ASAP7_75t_L"


class Refusal(Exception):
    pass


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_cone(path):
    text = pathlib.Path(path).read_text()
    if re.search(r"^\s*assign\s", text, re.M):
        raise Refusal(f"{path} holds an assign; the cone must be cells only")
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M):
        ports[name] = direction
    cells = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", body)}
        cells.append({"name": name.lstrip("\\").strip(), "master": master.replace(SUFFIX, ""), "pins": pins})
    if not cells:
        raise Refusal(f"{path} holds no cell")
    return ports, cells


def read_splice(path):
    splice = {"input": {}, "output": {}, "flop": {}}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in splice:
            raise Refusal(f"unread line in {path}: {line}")
        splice[words[0]][words[1]] = words[2:]
    return splice


# The list's columns are read by its header line, since the spare stage
# added a kind column after the first rehearsal (run eco-2).
SPARE_COLUMNS = ("instance", "master", "x_um", "y_um", "group", "clock")


def read_spares(path):
    spares = []
    header = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "instance":
            header = words
            missing = [column for column in SPARE_COLUMNS if column not in header]
            if missing:
                raise Refusal(f"{path} has no column {', '.join(missing)}")
            continue
        if header is None or len(words) != len(header):
            raise Refusal(f"unread line in {path}: {line}")
        row = dict(zip(header, words))
        spares.append({"name": row["instance"], "master": row["master"].replace(SUFFIX, ""),
                       "x": float(row["x_um"]), "y": float(row["y_um"]),
                       "group": row["group"], "clock": row["clock"]})
    if not spares:
        raise Refusal(f"{path} lists no spare")
    return spares


def read_points(path):
    points = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        point = {"kind": words[0], "port": words[1], "pin": words[2], "x": float(words[3]), "y": float(words[4])}
        if words[0] == "output":
            point["slack"] = float(words[5])
        points.append(point)
    return points


# --------------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------------

def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centres(spares):
    places = collections.defaultdict(list)
    for spare in spares:
        places[spare["group"]].append((spare["x"], spare["y"]))
    return {group: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
            for group, cells in places.items()}


def needs(cells, splice):
    """Kinds the cone needs, flops by kind and clock."""
    count = collections.Counter()
    for cell in cells:
        if cell["master"] in ("SDFHx1", "DFFASRHQNx1"):
            if cell["name"] not in splice["flop"]:
                raise Refusal(f"cone flop {cell['name']} has no flop line in the splice description")
            count[(cell["master"], splice["flop"][cell["name"]][0])] += 1
        else:
            count[(cell["master"], "-")] += 1
    return count


def fit(need, stock):
    """Kinds of the stock that build each cone kind, or the kinds short."""
    stock = collections.Counter(stock)
    use = collections.Counter()
    short = {}
    lacking = {}
    for key, number in sorted(need.items()):
        take = min(number, stock[key])
        use[key] += take
        stock[key] -= take
        lacking[key] = number - take

    # Substitutes only from what the direct kinds leave
    for key, number in sorted(need.items()):
        left = lacking[key]
        for substitute, _ in SUBSTITUTES.get(key[0], []):
            extra = min(left, stock[(substitute, "-")])
            use[(substitute, "-", key[0])] += extra
            stock[(substitute, "-")] -= extra
            left -= extra
        if left:
            short[key] = (number, number - left)
    return use, short


def choose(cells, splice, spares, points):
    group_centres = centres(spares)
    stock_of = collections.defaultdict(collections.Counter)
    for spare in spares:
        if spare["master"] in ("TIELOx1", "TIEHIx1"):
            continue
        stock_of[spare["group"]][(spare["master"], spare["clock"])] += 1
    need = needs(cells, splice)

    pins = [(point["x"], point["y"]) for point in points]
    near = sorted(group for group, centre in group_centres.items()
                  if min(distance(centre, pin) for pin in pins) <= NEAR_UM)
    if not near:
        raise Refusal(f"no spare group lies within {NEAR_UM:.0f} um of a splice point")
    candidates = [(group,) for group in near]
    candidates += [pair for pair in itertools.combinations(near, 2)
                   if distance(group_centres[pair[0]], group_centres[pair[1]]) <= NEIGHBOUR_UM]

    ranked = []
    short_of = {}
    reach = {candidate: sum(min(distance(group_centres[group], pin) for group in candidate) for pin in pins)
             for candidate in candidates}
    for candidate in candidates:
        stock = sum((stock_of[group] for group in candidate), collections.Counter())
        use, short = fit(need, stock)
        if short:
            short_of[candidate] = short
            continue
        wire = reach[candidate]
        late = []
        for point in points:
            if point["kind"] == "output":
                span = min(distance(group_centres[group], (point["x"], point["y"])) for group in candidate)
                cost = 2 * span * WIRE_PS_PER_UM + 2 * GATE_PS
                if cost > point["slack"]:
                    late.append(f"{point['pin']} needs about {cost:.0f} ps of its {point['slack']:.0f} ps")
        if late:
            short_of[candidate] = {"slack": late}
            continue
        ranked.append((wire, candidate, use))

    if not ranked:
        lines = []
        nearest = sorted(short_of, key=lambda candidate: (reach[candidate], candidate))[:SHOWN]
        for candidate, short in [(candidate, short_of[candidate]) for candidate in nearest]:
            for key, value in short.items():
                if key == "slack":
                    lines.append(f"  {'+'.join(candidate)}: {'; '.join(value)}")
                else:
                    lines.append(f"  {'+'.join(candidate)}: {value[1]} of the {value[0]} {key[0]}"
                                 f"{'' if key[1] == '-' else ' on ' + key[1]}")
        raise Refusal(f"none of the {len(candidates)} groups and neighbouring pairs near the cone holds"
                      f" enough spares; the {len(nearest)} nearest lack:\n" + "\n".join(lines))
    ranked.sort(key=lambda item: (item[0], item[1]))
    return ranked[0], group_centres


# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

def assign(cells, splice, spares, points, groups, group_centres):
    free = collections.defaultdict(list)
    for spare in spares:
        if spare["group"] in groups:
            free[(spare["master"], spare["clock"])].append(spare)
    place_of = {point["port"]: (point["x"], point["y"]) for point in points}

    def target(cell):
        places = [place_of[net] for net in cell["pins"].values() if net in place_of]
        if not places:
            places = [group_centres[group] for group in groups]
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    # Flops first, then gates, each onto the nearest free spare of its kind
    # or of a substitute.
    order = sorted(cells, key=lambda cell: (cell["master"] not in ("SDFHx1", "DFFASRHQNx1"), cell["name"]))
    plan = []
    for cell in order:
        clock = splice["flop"][cell["name"]][0] if cell["name"] in splice["flop"] else "-"
        options = [(cell["master"], {pin: pin for pin in cell["pins"]})]
        options += SUBSTITUTES.get(cell["master"], [])
        for master, pins in options:
            pool = free[(master, clock)]
            if pool:
                here = target(cell)
                pool.sort(key=lambda spare: (distance((spare["x"], spare["y"]), here), spare["name"]))
                spare = pool.pop(0)
                connections = {spare_pin: cell["pins"][cone_pin] for spare_pin, cone_pin in pins.items()
                               if cone_pin in cell["pins"]}
                plan.append({"cell": cell, "spare": spare, "master": master, "pins": connections})
                break
        else:
            raise Refusal(f"no spare left for {cell['name']} ({cell['master']})")
    holds = sorted(spare["name"] for key, pool in free.items() if key[0] in ("HB1xp67", "HB4xp67")
                   for spare in pool)
    return plan, holds


# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Spare cells for a change's cone")
    parser.add_argument("--cone", required=True)
    parser.add_argument("--splice", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--out", required=True, help="plan.tcl; plan.txt is written beside it")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    report = out.with_suffix(".txt")

    try:
        ports, cells = read_cone(arguments.cone)
        splice = read_splice(arguments.splice)
        spares = read_spares(arguments.spares)
        points = read_points(arguments.points)
        for port, direction in ports.items():
            if direction == "input" and port not in splice["input"] and port not in ("clk", "ring_clk"):
                raise Refusal(f"cone input {port} has no input line in the splice description")
            if direction == "output" and port not in splice["output"]:
                raise Refusal(f"cone output {port} has no output line in the splice description")
        (wire, groups, use), group_centres = choose(cells, splice, spares, points)
        plan, holds = assign(cells, splice, spares, points, groups, group_centres)
    except Refusal as refusal:
        out.unlink(missing_ok=True)
        print(f"ECO REFUSED {arguments.cone}: {refusal}")
        sys.exit(1)

    lines = [f"# spare plan for {arguments.cone}",
             f"set eco_groups {{{' '.join(groups)}}}",
             f"set eco_hold_spares {{{' '.join(holds)}}}",
             "set eco_cells {"]
    for item in plan:
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(item["pins"].items()))
        lines.append(f"  {{{item['spare']['name']} {tcl_word(item['cell']['name'])} {item['master']} {{{pins}}}}}")
    lines.append("}")
    out.write_text("\n".join(lines) + "\n")

    kinds = collections.Counter(item["master"] for item in plan)
    text = [f"groups      {' + '.join(groups)}",
            f"wire        {wire:.1f} um from the group centres to the splice points",
            f"cells       {len(plan)}: " + ", ".join(f"{kinds[kind]} {kind}" for kind in sorted(kinds)),
            f"hold spares {len(holds)}", ""]
    text += [f"{item['spare']['name']:<22} {item['master']:<12} {item['cell']['name']}" for item in plan]
    report.write_text("\n".join(text) + "\n")
    print("\n".join(text[:4]))
    print(f"eco plan: {out} written")


if __name__ == "__main__":
    main()
