# ---------------------------------------------------------------------------
# picture.py : small PNG of the placed or routed top
# ---------------------------------------------------------------------------

import argparse
import struct
import zlib

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=720)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
die = block.getDieArea()

scale = args.width / die.dx()
height = int(round(die.dy() * scale))
image = numpy.full((height, args.width, 3), 255, dtype=numpy.uint8)

# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------

WHITE      = (255, 255, 255)
CELL       = (106, 143, 181)
MACRO      = (169, 196, 224)
SLICE      = (178, 214, 160)
MACRO_EDGE = (31, 58, 96)
KEEPOUT    = (224, 96, 96)
STRAP      = (215, 215, 215)
PIN        = (200, 120, 0)


def pixels(box):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    return x0, x1, y0, y1


def fill(box, color):
    x0, x1, y0, y1 = pixels(box)
    image[y0:y1, x0:x1] = color


def frame(box, color):
    x0, x1, y0, y1 = pixels(box)
    image[y0:y1, x0] = color
    image[y0:y1, x1 - 1] = color
    image[y0, x0:x1] = color
    image[y1 - 1, x0:x1] = color


# M9 straps under everything else
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia() and shape.getTechLayer().getName() == "M9":
                fill(shape, STRAP)

# Fill and taps would cover the rows of a routed top, so they are left out.
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), SLICE if master.getName() == "sort_slice" else MACRO)
        frame(inst.getBBox(), MACRO_EDGE)
    elif inst.isPlaced() and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP") \
            and not master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
        fill(inst.getBBox(), CELL)

for blockage in block.getBlockages():
    if not blockage.isSoft():
        fill(blockage.getBBox(), KEEPOUT)

for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() != "M9":
                x0, x1, y0, y1 = pixels(box)
                image[max(0, y0 - 1):y1 + 1, max(0, x0 - 1):x1 + 1] = PIN

frame(die, MACRO_EDGE)

# ---------------------------------------------------------------------------
# PNG output
# ---------------------------------------------------------------------------


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))
png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(rows, 9))
png += chunk(b"IEND", b"")
with open(args.out, "wb") as output:
    output.write(png)
print(f"picture: {args.out}, {args.width} x {height} pixels, {len(png)} bytes")
