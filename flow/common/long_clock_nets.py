# ---------------------------------------------------------------------------
# long_clock_nets.py : routed clock nets that detour
# ---------------------------------------------------------------------------
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--ratio", type=float, default=2.0)
parser.add_argument("--length", type=float, default=40.0)
parser.add_argument("--leaves", action="store_true",
                    help="only nets that clock registers")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
if block is None:
    sys.exit(f"long_clock_nets: no block in {args.db}")
micron = block.getDbUnitsPerMicron()

# A leaf net whose routed length is well over its pin box was pushed round
# an SRAM or a crowded channel, and its wire resistance then sets the slew.
found = []
routed = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    if args.leaves and not any(iterm.getInst().getMaster().isSequential()
                               for iterm in net.getITerms() if iterm.isInputSignal()):
        continue
    length = wire.getLength() / micron
    box = net.getTermBBox()
    half_perimeter = (box.dx() + box.dy()) / micron
    if length > args.length and length > args.ratio * half_perimeter:
        found.append((length, half_perimeter, net.getName()))

if routed == 0:
    sys.exit("long_clock_nets: no routed clock net")

with open(args.out, "w") as listing:
    for length, half_perimeter, name in sorted(found, reverse=True):
        print(f"long_clock_nets: {name} routed {length:.1f} um over a {half_perimeter:.1f} um box")
        listing.write(name + "\n")
print(f"long_clock_nets: {len(found)} of {routed} routed clock nets listed")
