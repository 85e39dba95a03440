# ---------------------------------------------------------------------------
# floorplan.py : top floorplan, slices, keep-out and macros
# ---------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

import odb

# ---------------------------------------------------------------------------
# Targets and rules
# ---------------------------------------------------------------------------

UTILIZATION       = 0.54
ASPECT            = 1.2
CORE_MARGIN       = 2.16

# The outline is frozen from the standard-cell area of the routed top of
# the frozen RTL, taps, clock tree and hold buffers included (r15).
ROUTED_CELL_AREA  = 8418.0

SLICE_MASTER      = "sort_slice"
SLICE_COUNT       = 4
SLICE_CHANNEL     = 10.0
SLICE_CHANNEL_MAX = 12.0

KEEPOUT_SIZE      = 30.0
KEEPOUT_X         = 0.40
KEEPOUT_Y         = 0.55
KEEPOUT_LAYERS    = ("M1", "M2", "M3", "M4")

BANK_MASTER       = "fakeram_256x128"
BANK_COUNT        = 8
BANK_COLUMNS      = 4
BANK_ROWS         = 2
BANK_CHANNEL      = 10.0
BANK_ROW_GAP      = 2.16

STAGE_MASTER      = "fakeram7_64x256"

# Macro origins sit on a common multiple of the site width (0.054) and the
# M5 pitch (0.048), so that the slices' M5 pins stay on their tracks. SRAMs
# also need the M4 pitch (0.048) and the row height (0.27) in y.
GRID_X            = 0.432
GRID_Y            = 2.16
SLICE_GRID_Y      = 0.27

PIN_PITCH         = 0.192
SOUTH_PIN_PITCH   = 0.96
PIN_LENGTH_STEP   = 0.048
SIDE_PIN_LAYERS   = ("M4", "M6")
SOUTH_PIN_LAYERS  = ("M5",)

SOUTH_GROUPS      = ("scan_", "clocks", "ahb_", "tp_")
CLOCKS_AND_RESETS = ("core_clk", "core_rst_n", "fab_clk", "fab_rst_n", "tck", "tck_rst_n")


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_nearest(value, grid):
    return round(value / grid) * grid


def index_of(name):
    numbers = re.findall(r"\d+", name)
    if not numbers:
        sys.exit(f"floorplan: no index in instance name {name}")
    return int(numbers[0])


def bit_order(name):
    match = re.match(r"(.*?)\\?\[(\d+)\\?\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rect_text(rect):
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*rect)


# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--cell-area", type=float, default=None,
                    help="standard-cell area in um2 in place of the frozen one")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def instances_of(master_name, count):
    found = [i for i in block.getInsts() if i.getMaster().getName() == master_name]
    if len(found) != count:
        sys.exit(f"floorplan: expected {count} instances of {master_name}, found {len(found)}")
    if count == 1:
        return found
    return sorted(found, key=lambda inst: index_of(inst.getName()))


slices = instances_of(SLICE_MASTER, SLICE_COUNT)
banks = instances_of(BANK_MASTER, BANK_COUNT)
stage = instances_of(STAGE_MASTER, 1)[0]


def size_of(inst):
    master = inst.getMaster()
    return microns(master.getWidth()), microns(master.getHeight())


slice_width, slice_height = size_of(slices[0])
bank_width, bank_height = size_of(banks[0])
stage_width, stage_height = size_of(stage)

macro_area = sum(w * h for w, h in map(size_of, slices + banks + [stage]))
synth_area = sum(microns(i.getMaster().getWidth()) * microns(i.getMaster().getHeight())
                 for i in block.getInsts() if not i.getMaster().isBlock())
cell_area = args.cell_area if args.cell_area is not None else ROUTED_CELL_AREA

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The die is 1.2:1 and the core, one margin inside it, holds the target
# utilization: (1.2 H - 2m)(H - 2m) = area, solved for H.
core_area_target = (cell_area + macro_area) / UTILIZATION
m = CORE_MARGIN
a = ASPECT
height = (2 * m * (a + 1) + math.sqrt((2 * m * (a + 1)) ** 2 - 4 * a * (4 * m * m - core_area_target))) / (2 * a)
core_width = snap_nearest(a * height - 2 * m, GRID_X)
core_height = snap_nearest(height - 2 * m, GRID_Y)

die = (0.0, 0.0, core_width + 2 * m, core_height + 2 * m)
core = (m, m, m + core_width, m + core_height)
die_width = die[2]
die_height = die[3]

# ---------------------------------------------------------------------------
# Slices in an L along the north edge, flush east
# ---------------------------------------------------------------------------

slice_origin = {}
east_x = snap_down(core[2] - slice_width, GRID_X)
north_y = snap_down(core[3] - slice_height, SLICE_GRID_Y)
slice_origin[2] = (east_x, north_y)
slice_origin[1] = (snap_down(east_x - SLICE_CHANNEL - slice_width, GRID_X), north_y)
slice_origin[0] = (snap_down(slice_origin[1][0] - SLICE_CHANNEL - slice_width, GRID_X), north_y)
slice_origin[3] = (east_x, snap_down(north_y - SLICE_CHANNEL - slice_height, SLICE_GRID_Y))

slice_rects = {k: (x, y, x + slice_width, y + slice_height) for k, (x, y) in slice_origin.items()}

# ---------------------------------------------------------------------------
# Monitor keep-out
# ---------------------------------------------------------------------------

keepout_center = (KEEPOUT_X * die_width, KEEPOUT_Y * die_height)
keepout = (keepout_center[0] - KEEPOUT_SIZE / 2, keepout_center[1] - KEEPOUT_SIZE / 2,
           keepout_center[0] + KEEPOUT_SIZE / 2, keepout_center[1] + KEEPOUT_SIZE / 2)

# ---------------------------------------------------------------------------
# Bounds store, 4 by 2 in the south-west, pins facing east
# ---------------------------------------------------------------------------

if BANK_COLUMNS * BANK_ROWS != BANK_COUNT:
    sys.exit(f"floorplan: {BANK_COLUMNS} by {BANK_ROWS} banks do not make {BANK_COUNT}")

bank_origin = []
for column in range(BANK_COLUMNS):
    for row in range(BANK_ROWS):
        x = snap_nearest(core[0] + column * (bank_width + BANK_CHANNEL), GRID_X)
        y = snap_nearest(core[1] + row * (bank_height + BANK_ROW_GAP), GRID_Y)
        bank_origin.append((x, y))
bank_rects = [(x, y, x + bank_width, y + bank_height) for x, y in bank_origin]

# ---------------------------------------------------------------------------
# Node staging SRAM in the south-east corner under slice 3
# ---------------------------------------------------------------------------

stage_origin = (snap_down(core[2] - stage_width, GRID_X), core[1])
stage_rect = (stage_origin[0], stage_origin[1], stage_origin[0] + stage_width, stage_origin[1] + stage_height)

# ---------------------------------------------------------------------------
# Geometry checks
# ---------------------------------------------------------------------------

problems = []
macro_rects = [(f"slice {k}", r) for k, r in sorted(slice_rects.items())]
macro_rects += [(f"bank {k}", r) for k, r in enumerate(bank_rects)]
macro_rects += [("node stage", stage_rect)]

for name, rect in macro_rects:
    if rect[0] < core[0] - 1e-6 or rect[1] < core[1] - 1e-6 or rect[2] > core[2] + 1e-6 or rect[3] > core[3] + 1e-6:
        problems.append(f"{name} {rect_text(rect)} leaves the core {rect_text(core)}")
    if overlaps(rect, keepout):
        problems.append(f"{name} {rect_text(rect)} overlaps the keep-out {rect_text(keepout)}")
for i, (name_a, rect_a) in enumerate(macro_rects):
    for name_b, rect_b in macro_rects[i + 1:]:
        if overlaps(rect_a, rect_b):
            problems.append(f"{name_a} overlaps {name_b}")

channels = {
    "slice 0 to 1": slice_rects[1][0] - slice_rects[0][2],
    "slice 1 to 2": slice_rects[2][0] - slice_rects[1][2],
    "slice 2 to 3": slice_rects[2][1] - slice_rects[3][3],
}
for name, width in channels.items():
    if width > SLICE_CHANNEL_MAX + 1e-6 or width < 0:
        problems.append(f"channel {name} is {width:.3f} um")

print(f"floorplan: cell area {cell_area:.1f} um2 (synthesized {synth_area:.1f}), macro area {macro_area:.1f} um2")
print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {rect_text(core)}")
print(f"floorplan: utilization {(cell_area + macro_area) / (core_width * core_height) * 100:.2f}%, "
      f"aspect {die_width / die_height:.4f}")
for k in range(SLICE_COUNT):
    print(f"floorplan: slice {k} {slices[k].getName()} {rect_text(slice_rects[k])}")
for name, width in channels.items():
    print(f"floorplan: channel {name} {width:.3f} um")
print(f"floorplan: keep-out {rect_text(keepout)}, clearance to the north row "
      f"{slice_rects[0][1] - keepout[3]:.3f} um, to slice 3 {slice_rects[3][0] - keepout[2]:.3f} um")
for k in range(BANK_COUNT):
    print(f"floorplan: bank {k} {banks[k].getName()} {rect_text(bank_rects[k])}")
print(f"floorplan: node stage {stage.getName()} {rect_text(stage_rect)}")

# The node pins must fit on the east edge between the staging SRAM and slice
# 3. Where they do not, the SRAM has to move: the pitch is the M4 and M6
# track pair and cannot shrink.
node_pins = sum(1 for b in block.getBTerms()
                if b.getSigType() not in ("POWER", "GROUND") and b.getName().startswith("node_"))
node_band = slice_rects[3][1] - stage_rect[3]
node_span = (node_pins - 1) * PIN_PITCH + max(microns(tech.findLayer(l).getWidth()) for l in SIDE_PIN_LAYERS)
print(f"floorplan: node pins {node_pins} span {node_span:.3f} um in a band of {node_band:.3f} um "
      f"({node_band - node_span:.3f} um to spare)")
if node_span > node_band:
    problems.append(f"{node_pins} node pins need {node_span:.3f} um, the band between the node SRAM "
                    f"and slice 3 is {node_band:.3f} um")

if problems:
    for problem in problems:
        print(f"floorplan: ERROR {problem}")
    sys.exit(1)

# ---------------------------------------------------------------------------
# Pins by interface prefix
# ---------------------------------------------------------------------------


def group_of(name):
    base = bit_order(name)[0]
    if base in CLOCKS_AND_RESETS:
        return "clocks"
    for prefix in ("prim_", "node_", "ahb_", "tp_", "scan_"):
        if base.startswith(prefix):
            return prefix
    return None


groups = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    group = group_of(bterm.getName())
    if group is None:
        sys.exit(f"floorplan: port {bterm.getName()} has no edge rule")
    groups.setdefault(group, []).append(bterm.getName())
for group in groups.values():
    group.sort(key=bit_order)

south = [name for group in SOUTH_GROUPS for name in groups.get(group, [])]

# West pins center on the middle of the edge. East pins center on the band
# between the staging SRAM and slice 3, where the node registers sit.
sides = {
    "west": (groups.get("prim_", []), die_height / 2, SIDE_PIN_LAYERS, PIN_PITCH),
    "east": (groups.get("node_", []), (stage_rect[3] + slice_rects[3][1]) / 2, SIDE_PIN_LAYERS, PIN_PITCH),
    "south": (south, die_width / 2, SOUTH_PIN_LAYERS, SOUTH_PIN_PITCH),
}


def pin_shape(layer_name):
    layer = tech.findLayer(layer_name)
    width = microns(layer.getWidth())
    length = max(4 * width, layer.getArea() / width)
    return width, math.ceil(length / PIN_LENGTH_STEP) * PIN_LENGTH_STEP


pin_lines = []
for side, (names, center, layers, pitch) in sides.items():
    start = center - pitch * (len(names) - 1) / 2
    for k, name in enumerate(names):
        layer = layers[k % len(layers)]
        width, length = pin_shape(layer)
        along = start + k * pitch
        if side == "west":
            location, size = (length / 2, along), (length, width)
        elif side == "east":
            location, size = (die_width - length / 2, along), (length, width)
        else:
            location, size = (along, length / 2), (width, length)
        pin_lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.4f} {location[1]:.4f}}} "
                         f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}} -force_to_die_boundary")

# ---------------------------------------------------------------------------
# Outputs for the flow
# ---------------------------------------------------------------------------

os.makedirs(args.out, exist_ok=True)


# Files are rewritten only when they change, so the flow reruns only then.
def write_if_changed(name, text):
    path = os.path.join(args.out, name)
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path, "w") as output:
        output.write(text)


outline = (f"export DIE_AREA  = {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n"
           f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")
write_if_changed("outline.mk", outline)

placements = [(slices[k], slice_origin[k], "R0") for k in range(SLICE_COUNT)]
placements += [(banks[k], bank_origin[k], "MY") for k in range(BANK_COUNT)]
placements += [(stage, stage_origin, "R0")]
macros = "".join(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                 f"-orientation {orient} -exact\n" for inst, (x, y), orient in placements)
write_if_changed("macros.tcl", macros)

box = [int(round(v * dbu)) for v in keepout]
footprint = "\n".join(pin_lines) + "\n\n"
footprint += "set block [ord::get_db_block]\n"
footprint += "set tech [ord::get_db_tech]\n"
footprint += f"set keepout [odb::dbBlockage_create $block {box[0]} {box[1]} {box[2]} {box[3]}]\n"
for layer in KEEPOUT_LAYERS:
    footprint += f"odb::dbObstruction_create $block [$tech findLayer {layer}] {box[0]} {box[1]} {box[2]} {box[3]}\n"
write_if_changed("pins_and_keepout.tcl", footprint)
