#!/usr/bin/env python3
# ==========================================================================
# gate_equiv.py  Top RTL equivalence across a clock gate change
# ==========================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ICG = "ICGx1_ASAP7_75t_L"
CUT = {"lu_tile", "fakeram7_256x256"}
RTL = ["lu_bank", "lu_clock_gate", "lu_engine", "lu_feed_a", "lu_feed_b", "lu_pe", "lu_pivot", "lu_recip",
       "lu_ring", "lu_ring_cdc", "lu_sequencer", "lu_sram", "lu_stream", "lu_sync", "lu_tile", "lu_writeback"]

# A gate enable ORed instead of ANDed with busy, for the planted run
PLANT_FILE = "lu_writeback.sv"
PLANT_FROM = "(write_load && datapath_enable)"
PLANT_TO = "(write_load || datapath_enable)"

# Wires that differ by design: gate enables and gated clocks
DIFFERENT = re.compile(r"(u_gate_\w+|u_icg)\.|(^|\.)(\w*clk|enable)$")


def fail(message):
    print(f"GATE_EQUIV FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if status != 0:
        fail(f"{command[0]} exited with {status}, see {log}")


# --------------------------------------------------------------------------
# Gated flops to enable flops
# --------------------------------------------------------------------------

# A flop behind gates g1..gn on clock root takes the root clock and
# loads when every (ENA | SE) is high, which is what the latches of the
# gates pass for enables that settle between edges (tests/gate_equiv/gate_lemma.sv).
# Macros are cut: their outputs become shared inputs, their inputs outputs.
def gates_to_enables(design):
    module = design["modules"]["lu_engine"]
    cells = module["cells"]
    next_bit = [1 + max(b for n in module["netnames"].values() for b in n["bits"] if isinstance(b, int))]

    def new_bits(width):
        bits = list(range(next_bit[0], next_bit[0] + width))
        next_bit[0] += width
        return bits

    def add_cell(name, kind, connections, parameters):
        directions = {port: ("output" if port == "Y" else "input") for port in connections}
        cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                       "port_directions": directions, "connections": connections}

    def gate_and(kind, a, b, name):
        y = new_bits(1)
        width = format(1, "032b")
        add_cell(name, kind, {"A": [a], "B": [b], "Y": y},
                 {"A_SIGNED": format(0, "032b"), "B_SIGNED": format(0, "032b"),
                  "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": width})
        return y[0]

    gates = {cell["connections"]["GCLK"][0]: name for name, cell in cells.items() if cell["type"] == ICG}
    gate_enable = {name: gate_and("$or", cells[name]["connections"]["ENA"][0], cells[name]["connections"]["SE"][0],
                                  "$gate_equiv$or$" + name) for name in gates.values()}

    chains = {}
    moved = 0
    for name, cell in list(cells.items()):
        if cell["type"] != "$dff":
            continue
        clock = cell["connections"]["CLK"][0]
        chain = []
        while clock in gates:
            chain.append(gates[clock])
            clock = cells[gates[clock]]["connections"]["CLK"][0]
        if not chain:
            continue
        key = tuple(chain)
        if key not in chains:
            enable = gate_enable[chain[0]]
            for gate in chain[1:]:
                enable = gate_and("$and", enable, gate_enable[gate], "$gate_equiv$and$" + "$".join(key))
            chains[key] = enable
        width = len(cell["connections"]["D"])
        d_new = new_bits(width)
        add_cell("$gate_equiv$mux$" + name, "$mux",
                 {"A": cell["connections"]["Q"], "B": cell["connections"]["D"], "S": [chains[key]], "Y": d_new},
                 {"WIDTH": format(width, "032b")})
        cell["connections"]["D"] = d_new
        cell["connections"]["CLK"] = [clock]
        moved += 1

    for name, cell in cells.items():
        if cell["type"] == ICG:
            continue
        for port, bits in cell["connections"].items():
            if port == "CLK" and cell["type"] == "$dff":
                continue
            if any(bit in gates for bit in bits):
                fail(f"a gate output reaches {name}.{port}, which is not a flop clock")
    for name in gates.values():
        del cells[name]

    cut = 0
    for name, cell in list(cells.items()):
        if cell["type"] not in CUT:
            continue
        for port, bits in cell["connections"].items():
            label = "cut_" + name.replace(".", "_") + "_" + port
            direction = "input" if cell["port_directions"][port] == "output" else "output"
            module["ports"][label] = {"direction": direction, "bits": bits}
            module["netnames"][label] = {"hide_name": 0, "bits": bits, "attributes": {}}
        del cells[name]
        cut += 1

    design["modules"] = {"lu_engine": module}
    nested = sum(len(key) > 1 for key in chains)
    return nested, f"{len(gates)} gates, {nested} of them behind another gate, {moved} flops, {cut} macros cut"


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--gold", default="43d9720", help="reference revision")
parser.add_argument("--gate", default="HEAD", help="changed revision")
parser.add_argument("--out", default="build/gate_equiv")
parser.add_argument("--plant", action="store_true", help="break one gate enable of the changed copy")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
stubs = Path("tests/gate_equiv/stubs.sv").resolve()

# Nested gates against one gate, by latch semantics
run(["sby", "-f", "-d", str(out / "lemma"), "tests/gate_equiv/gate_lemma.sby"], out / "lemma.log")
if "DONE (PASS" not in (out / "lemma.log").read_text():
    fail(f"gate lemma not proved, see {out / 'lemma.log'}")
print("GATE_EQUIV lemma: a register behind two gates loads as behind one gate with both enables ANDed")

# Both RTL copies flattened, gates turned into flop enables
names = set()
for side, revision in (("gold", args.gold), ("gate", args.gate)):
    folder = out / side
    subprocess.run(["rm", "-rf", str(folder)], check=True)
    folder.mkdir()
    archive = subprocess.run(["git", "archive", revision, "rtl"], capture_output=True, check=True).stdout
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive, check=True)
    if side == "gate" and args.plant:
        path = folder / "rtl" / PLANT_FILE
        text = path.read_text()
        if PLANT_FROM not in text:
            fail(f"planted change has no place in {PLANT_FILE}")
        path.write_text(text.replace(PLANT_FROM, PLANT_TO))
    files = " ".join(str((folder / "rtl" / f"{name}.sv").resolve()) for name in RTL)
    script = out / f"{side}.ys"
    script.write_text(
        f"read_slang --top lu_engine --blackboxed-module lu_tile --blackboxed-module {ICG} "
        f"--blackboxed-module fakeram7_256x256 {stubs} {files}\n"
        "hierarchy -top lu_engine\nproc\nflatten\nopt_clean\nmemory -nomap\nmemory_map\nopt_clean\n"
        f"async2sync\ndffunmap\nopt_clean\nwrite_json {out / side}.json\n")
    run(["yosys", "-q", "-l", str(out / f"{side}_prep.log"), str(script)], out / f"{side}_prep.out")
    design = json.load(open(out / f"{side}.json"))
    nested, summary = gates_to_enables(design)
    json.dump(design, open(out / f"{side}_enables.json", "w"))
    names |= {name for name in design["modules"]["lu_engine"]["netnames"] if not name.startswith("$")}
    print(f"GATE_EQUIV {side} {revision}: {summary}")
    if side == "gate" and nested:
        fail(f"{nested} gates of {revision} sit behind another gate")

(out / "different.txt").write_text("\n".join(sorted(
    name for name in names if DIFFERENT.search(name) and name not in ("clk", "ring_clk") and not name.startswith("cut_"))) + "\n")

# Every other wire of the same name is matched, registers and outputs
# included. Each matched signal must follow from the matched signals of the
# cycle before (equiv_simple), so an unproven one fails without induction.
(out / "equiv.ys").write_text(
    f"read_json {out / 'gold_enables.json'}\nrename lu_engine gold\n"
    f"read_json {out / 'gate_enables.json'}\nrename lu_engine gate\n"
    f"equiv_make -blacklist {out / 'different.txt'} gold gate equiv\n"
    "hierarchy -top equiv\nopt_clean\nequiv_simple\nequiv_status\n")
run(["yosys", "-q", "-l", str(out / "equiv.log"), str(out / "equiv.ys")], out / "equiv.out")
log = (out / "equiv.log").read_text()
counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
if not counts:
    fail(f"no equiv_status summary in {out / 'equiv.log'}")
proven, unproven = int(counts.group(1)), int(counts.group(2))
if unproven or "Equivalence successfully proven!" not in log:
    fail(f"{unproven} of {proven + unproven} matched signals unproven, see {out / 'equiv.log'}")
print(f"GATE_EQUIV PASS {args.gate} against {args.gold}: {proven} matched signals proven equal")
