# ==========================================================================
# scan_si_moved.py  Deliberate test bug: one tile scan hop skipped
# ==========================================================================

# Run by openroad -python from the project root, as
#   openroad -python -exit tests/faults/scan_si_moved.py DB CHAINS
# The flop in the middle of chain 1 takes its SI from the flop two places
# before it, as scan_shift.py --plant does to a netlist, and the database
# is written back in place.

import sys

from openroad import Design, Tech

database, report = sys.argv[1:3]
chain = []
for line in open(report):
    fields = line.split("#", 1)[0].split()
    if len(fields) == 3 and fields[0] == "1" and fields[1].isdigit():
        chain.append((int(fields[1]), fields[2]))
chain = [name for _, name in sorted(chain)]
if len(chain) < 4:
    sys.exit(f"fault: chain 1 of {report} is too short")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()


def instance(name):
    found = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if found is None:
        sys.exit(f"fault: no instance {name}")
    return found


victim = instance(chain[len(chain) // 2])
source = instance(chain[len(chain) // 2 - 2])
scan_in = victim.findITerm("SI")
new_net = source.findITerm("QN").getNet()
scan_in.disconnect()
scan_in.connect(new_net)
design.writeDb(database)
print(f"fault: SI of {victim.getName()} moved to {new_net.getName()} (QN of {source.getName()})")
