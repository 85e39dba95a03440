# ---------------------------------------------------------------------------
# check_floorplan.py : placed layout against floorplan and scan targets
# ---------------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb

# ---------------------------------------------------------------------------
# Targets by level
# ---------------------------------------------------------------------------

# Utilization is held within one percentage point. Macros are 94% of the
# top's used area, so a point is about a third of its cell area, well
# beyond what rounding the outline to the row and site grid can move it.
UTILIZATION           = 54.0
UTILIZATION_TOLERANCE = 1.0

# Before the clock tree, hold repair and timing repair a layout may sit up to
# four points under the target: those steps add up to 8% of the cell area,
# which is about four points at the slice.
UTILIZATION_BEFORE_TREE = 4.0

# The outline is snapped to the site and row grid, which moves the ratio
# by less than 0.5%.
ASPECT_TOLERANCE      = 0.005
EDGE_TOLERANCE        = 0.01

LEVELS = {
    "top": {
        "design":         "bvh_builder",
        "aspect":         1.2,
        "top_layer":      "M7",
        "supply_layer":   "M9",
        "chains":         10,
        "chains_through": 8,
        "chain_clocks":   ["core_clk"] * 8 + ["fab_clk", "tck"],
        "lockup_end":     False,
        "pin_sides":      [("prim_", "west"), ("node_", "east"), ("ahb_", "south"), ("tp_", "south"),
                           ("scan_", "south"), ("core_clk", "south"), ("fab_clk", "south"),
                           ("tck", "south"), ("core_rst_n", "south"), ("fab_rst_n", "south"),
                           ("tck_rst_n", "south")],
        "orientations":   {"sort_slice": "R0", "fakeram_256x128": "MY", "fakeram7_64x256": "R0"},
        "macro_counts":   {"sort_slice": 4, "fakeram_256x128": 8, "fakeram7_64x256": 1},
        "keepout":        {"size": 30.0, "x": 0.40, "y": 0.55, "layers": ["M1", "M2", "M3", "M4"]},
        "slice_master":   "sort_slice",
        "channel_max":    12.0,
    },
    "slice": {
        "design":         "sort_slice",
        "aspect":         1.0,
        "top_layer":      "M5",
        "supply_layer":   "M5",
        "chains":         8,
        "chains_through": 0,
        "chain_clocks":   ["core_clk"] * 8,
        "lockup_end":     True,
        "pin_sides":      [("", "south")],
        "orientations":   {},
        "paired_srams":   "fakeram_256x64",
        "macro_counts":   {"fakeram_256x64": 4},
        "keepout":        None,
        "slice_master":   None,
        "channel_max":    None,
    },
}

FILL_PATTERN   = re.compile(r"^(FILLER|DECAP)")
LATCH_PATTERN  = re.compile(r"^(DLL|DHL)")

# ---------------------------------------------------------------------------
# Reporting
# ---------------------------------------------------------------------------

failures = []
passes = []


def report(passed, name, figure):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
    (passes if passed else failures).append(name)


# A miss listed in the open items as floorplan:LEVEL:ITEM stays open and
# does not fail the run, and a listed item that passes fails as a stale row.
def listed_misses():
    rows = {}
    with open(args.pending) as listing:
        for line in listing:
            key, _, reason = line.strip().partition(" ")
            prefix = f"floorplan:{args.level}:"
            if key.startswith(prefix):
                rows[key[len(prefix):]] = reason.strip()
    return rows


def finish():
    listed = listed_misses()
    stale = [name for name in listed if name in passes or name not in failures]
    for name in stale:
        print(f"FAIL pending floorplan:{args.level}:{name}: nothing fails under this row, remove it")
    unlisted = [name for name in failures if name not in listed]
    for name in failures:
        if name in listed:
            print(f"OPEN {name}: {listed[name]}")
    print(f"check_floorplan: {len(unlisted) + len(stale)} failed"
          + (f" ({', '.join(unlisted + stale)})" if unlisted or stale else "")
          + (f", {len(failures) - len(unlisted)} open" if len(failures) > len(unlisted) else ""))
    sys.exit(1 if unlisted or stale else 0)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, tolerance):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance and
            outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def rect_text(rect):
    return "({:.3f}, {:.3f})-({:.3f}, {:.3f})".format(*rect)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=sorted(LEVELS), required=True)
parser.add_argument("--db", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--stage", choices=["placed", "routed"], default="routed")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()
target = LEVELS[args.level]

for label, path in (("database", args.db), ("flow config", args.config)):
    if not os.path.isfile(path):
        report(False, f"input {label}", f"{path} is missing")
if failures:
    finish()

db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
except Exception as error:
    report(False, "input database", f"{args.db} could not be read ({error})")
    finish()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()


def microns(value):
    return value / dbu


def box_of(box):
    return (microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax()))


def layer_number(name):
    layer = tech.findLayer(name)
    if layer is None:
        return None
    return layer.getRoutingLevel()


if block.getName() != target["design"]:
    report(False, "design", f"database holds {block.getName()}, expected {target['design']}")

config_text = open(args.config).read()

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

die = box_of(block.getDieArea())
core = box_of(block.getCoreArea())
die_width = die[2] - die[0]
die_height = die[3] - die[1]

if die_width <= 0 or die_height <= 0:
    report(False, "outline", "the database has no die area")
    finish()

aspect = die_width / die_height
report(abs(aspect / target["aspect"] - 1) <= ASPECT_TOLERANCE, "outline aspect",
       f"{die_width:.3f} x {die_height:.3f} um, {aspect:.4f}:1 (target {target['aspect']}:1 within "
       f"{ASPECT_TOLERANCE * 100:.1f}%)")

instances = list(block.getInsts())
unplaced = [i.getName() for i in instances if not i.isPlaced()]
report(not unplaced, "placed", f"{len(unplaced)} of {len(instances)} instances unplaced"
       + (f", first {unplaced[0]}" if unplaced else ""))

macros = [i for i in instances if i.getMaster().isBlock()]
cells = [i for i in instances if not i.getMaster().isBlock() and not FILL_PATTERN.match(i.getMaster().getName())]
macro_area = sum(microns(m.getMaster().getWidth()) * microns(m.getMaster().getHeight()) for m in macros)
cell_area = sum(microns(c.getMaster().getWidth()) * microns(c.getMaster().getHeight()) for c in cells)
core_area = (core[2] - core[0]) * (core[3] - core[1])
utilization = (cell_area + macro_area) / core_area * 100
lowest = UTILIZATION - UTILIZATION_TOLERANCE
if args.stage == "placed":
    lowest = UTILIZATION - UTILIZATION_BEFORE_TREE
highest = UTILIZATION + UTILIZATION_TOLERANCE
report(lowest <= utilization <= highest, "utilization",
       f"{utilization:.2f}% = ({cell_area:.1f} cells + {macro_area:.1f} macros) / {core_area:.1f} um2 core "
       f"(target {UTILIZATION}%, {lowest:.1f} to {highest:.1f}% when {args.stage})")

# ---------------------------------------------------------------------------
# Macros and orientations
# ---------------------------------------------------------------------------

by_master = {}
for macro in macros:
    by_master.setdefault(macro.getMaster().getName(), []).append(macro)

for master, count in target["macro_counts"].items():
    found = len(by_master.get(master, []))
    report(found == count, f"macros {master}", f"{found} found, {count} expected")

for master, orient in target["orientations"].items():
    wrong = [f"{m.getName()} {m.getOrient()}" for m in by_master.get(master, []) if m.getOrient() != orient]
    report(bool(by_master.get(master)) and not wrong, f"orientation {master}",
           f"{len(by_master.get(master, [])) - len(wrong)} of {len(by_master.get(master, []))} in {orient}"
           + (f", {wrong[0]}" if wrong else ""))

if target.get("paired_srams"):
    srams = sorted(by_master.get(target["paired_srams"], []), key=lambda m: m.getBBox().xMin())
    orients = [m.getOrient() for m in srams]
    paired = len(srams) % 2 == 0 and bool(srams) and all(
        orients[k] == "MY" and orients[k + 1] == "R0" for k in range(0, len(srams), 2))
    report(paired, "orientation SRAM pairs", f"west to east {' '.join(orients)}, pin edges face each other in pairs")

if target["slice_master"]:
    slices = by_master.get(target["slice_master"], [])
    not_square = [s.getName() for s in slices if abs(s.getMaster().getWidth() - s.getMaster().getHeight()) > 0]
    if slices:
        width = microns(slices[0].getMaster().getWidth())
        height = microns(slices[0].getMaster().getHeight())
        report(not not_square, "slice outline", f"{width:.3f} x {height:.3f} um")

        master = slices[0].getMaster()
        pins = [m for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
        off_south = [m.getName() for m in pins
                     if not any(box.yMin() == 0 for mpin in m.getMPins() for box in mpin.getGeometry())]
        report(bool(pins) and not off_south, "slice pins south",
               f"{len(pins) - len(off_south)} of {len(pins)} signal pins on the slice's south edge"
               + (f", {off_south[0]} is not" if off_south else ""))
    else:
        report(False, "slice outline", "no slice instance")

# ---------------------------------------------------------------------------
# Monitor keep-out
# ---------------------------------------------------------------------------

keepout = target["keepout"]
if keepout:
    center = (die[0] + keepout["x"] * die_width, die[1] + keepout["y"] * die_height)
    half = keepout["size"] / 2
    expected = (center[0] - half, center[1] - half, center[0] + half, center[1] + half)

    hard = [box_of(b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    matching = [r for r in hard if covers(r, expected, EDGE_TOLERANCE) and covers(expected, r, EDGE_TOLERANCE)]
    report(bool(matching), "keep-out placement blockage",
           f"expected {rect_text(expected)}; hard blockages " + (", ".join(rect_text(r) for r in hard) or "none"))

    for layer in keepout["layers"]:
        shapes = [box_of(o.getBBox()) for o in block.getObstructions()
                  if o.getBBox().getTechLayer() is not None and o.getBBox().getTechLayer().getName() == layer]
        report(any(covers(s, expected, EDGE_TOLERANCE) for s in shapes), f"keep-out obstruction {layer}",
               f"{len(shapes)} obstructions, " + ("one covers the keep-out" if any(
                   covers(s, expected, EDGE_TOLERANCE) for s in shapes) else "none covers the keep-out"))

    inside = [i.getName() for i in instances if overlaps(box_of(i.getBBox()), expected)]
    report(not inside, "keep-out empty", f"{len(inside)} instances overlap it" + (f", first {inside[0]}" if inside else ""))

    slice_boxes = {s.getName(): box_of(s.getBBox()) for s in by_master.get(target["slice_master"], [])}
    clearance = min((max(expected[0] - b[2], b[0] - expected[2], expected[1] - b[3], b[1] - expected[3])
                     for b in slice_boxes.values()), default=None)
    report(clearance is not None and clearance > 0, "keep-out clear of slices",
           f"nearest slice {clearance:.3f} um away" if clearance is not None else "no slice instance")

# ---------------------------------------------------------------------------
# Channels between slices
# ---------------------------------------------------------------------------

if target["slice_master"]:
    boxes = sorted(box_of(s.getBBox()) for s in by_master.get(target["slice_master"], []))
    channels = []
    for a in boxes:
        for b in boxes:
            if a is b:
                continue
            side_by_side = a[1] < b[3] and b[1] < a[3] and b[0] >= a[2]
            stacked = a[0] < b[2] and b[0] < a[2] and b[1] >= a[3]
            if side_by_side:
                gap, between = b[0] - a[2], (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            elif stacked:
                gap, between = b[1] - a[3], (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
            else:
                continue
            blocked = any(overlaps(c, between) for c in boxes if c is not a and c is not b)
            if not blocked:
                channels.append(gap)
    widest = max(channels, default=None)
    report(widest is not None and widest <= target["channel_max"], "slice channels",
           f"{len(channels)} channels, " + (", ".join(f"{c:.3f}" for c in sorted(channels)) + " um"
                                            if channels else "none found")
           + f" (at most {target['channel_max']} um)")

# ---------------------------------------------------------------------------
# Pin sides and layers
# ---------------------------------------------------------------------------


def edge_of(rect):
    sides = []
    if abs(rect[0] - die[0]) <= EDGE_TOLERANCE:
        sides.append("west")
    if abs(rect[2] - die[2]) <= EDGE_TOLERANCE:
        sides.append("east")
    if abs(rect[1] - die[1]) <= EDGE_TOLERANCE:
        sides.append("south")
    if abs(rect[3] - die[3]) <= EDGE_TOLERANCE:
        sides.append("north")
    return sides


def expected_side(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for prefix, side in target["pin_sides"]:
        if prefix == "" or base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
            return side
    return None


top_number = layer_number(target["top_layer"])
wrong_side = []
no_rule = []
high_pins = []
signal_pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    signal_pins += 1
    name = bterm.getName()
    side = expected_side(name)
    if side is None:
        no_rule.append(name)
        continue
    pins = list(bterm.getBPins())
    rects = [(box_of(b), b.getTechLayer()) for p in pins for b in p.getBoxes()]
    if not rects:
        wrong_side.append(f"{name} unplaced")
        continue
    for rect, layer in rects:
        if side not in edge_of(rect):
            wrong_side.append(f"{name} at {rect_text(rect)}, expected {side}")
        if layer.getRoutingLevel() > top_number:
            high_pins.append(f"{name} on {layer.getName()}")

report(not no_rule, "pin rules", f"{signal_pins - len(no_rule)} of {signal_pins} ports have an edge rule"
       + (f", none for {no_rule[0]}" if no_rule else ""))
report(not wrong_side and signal_pins > 0, "pin sides",
       f"{signal_pins - len(wrong_side)} of {signal_pins} ports on their edge" + (f", {wrong_side[0]}" if wrong_side else ""))
report(not high_pins, "pin layers", f"{len(high_pins)} pins above {target['top_layer']}" + (f", {high_pins[0]}" if high_pins else ""))

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

match = re.search(r"^\s*export\s+MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)", config_text, re.MULTILINE)
setting = match.group(1) if match else None
report(setting == target["top_layer"], "MAX_ROUTING_LAYER",
       f"{setting} in {args.config}" if setting else f"not set in {args.config}")

high_wires = []
routed_nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed_nets += 1
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top_number:
            layers.add(layer.getName())
    if layers:
        high_wires.append(f"{net.getName()} on {' '.join(sorted(layers))}")
report(not high_wires, "signal wire layers",
       f"{len(high_wires)} of {routed_nets} routed signal nets above {target['top_layer']}"
       + (f", {high_wires[0]}" if high_wires else "") + ("" if routed_nets else " (not routed yet)"))

supply_number = layer_number(target["supply_layer"])
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        report(False, f"supply {net_name}", "net missing")
        continue
    layers = set()
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                layers.add(shape.getTechLayer().getName())
    pin_layers = {b.getTechLayer().getName() for bt in net.getBTerms() for p in bt.getBPins() for b in p.getBoxes()}
    highest = max((layer_number(l) for l in layers | pin_layers), default=0)
    report(highest == supply_number and supply_number in {layer_number(l) for l in pin_layers},
           f"supply {net_name}", f"straps on {' '.join(sorted(layers, key=layer_number)) or 'none'}, "
           f"pins on {' '.join(sorted(pin_layers)) or 'none'} (pins expected on {target['supply_layer']})")

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------


def signal_pins_of(inst, direction):
    return [i for i in inst.getITerms() if i.getSigType() not in ("POWER", "GROUND")
            and i.getIoType() == direction]


def next_nets(net):
    # Only scan paths are followed: scan inputs of flops, lockup latches,
    # buffers and inverters, and scan inputs of hardened slices.
    steps = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        outputs = signal_pins_of(inst, "OUTPUT")
        if master.isBlock():
            found = re.match(r"scan_in\[(\d+)\]$", pin)
            if found:
                out = inst.findITerm(f"scan_out[{found.group(1)}]")
                steps.append(("slice", inst, int(found.group(1)), out.getNet() if out else None))
        elif pin == "SI" and master.findMTerm("SE") is not None:
            steps.append(("flop", inst, None, outputs[0].getNet() if outputs else None))
        elif LATCH_PATTERN.match(master.getName()) and pin == "D":
            steps.append(("latch", inst, None, outputs[0].getNet() if outputs else None))
        elif len(signal_pins_of(inst, "INPUT")) == 1 and len(outputs) == 1 and \
                re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", master.getName()):
            steps.append(("buffer", inst, None, outputs[0].getNet()))
    return steps


def clock_root(inst):
    # Back from the clock pin through buffers, inverters and clock gates.
    clock = inst.findITerm("CLK")
    net = clock.getNet() if clock else None
    for _ in range(64):
        if net is None:
            return None
        ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        inputs = [i for i in signal_pins_of(driver, "INPUT") if i.getMTerm().getName() in ("A", "CLK")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def scan_ends(net):
    return [b.getName() for b in net.getBTerms() if re.match(r"scan_out\[\d+\]$", b.getName())]


def reaches_scan(net, depth=8):
    # A repeater belongs to the chain only if a scan input or a scan output
    # follows it within a few repeaters; the rest are functional fan-out.
    if scan_ends(net):
        return True
    for kind, _, _, out in next_nets(net):
        if kind != "buffer":
            return True
        if depth > 0 and out is not None and reaches_scan(out, depth - 1):
            return True
    return False


def trace(start_net, limit=200000):
    path = []
    net = start_net
    for _ in range(limit):
        ends = scan_ends(net)
        steps = [s for s in next_nets(net) if s[3] is not None and (s[0] != "buffer" or reaches_scan(s[3]))]
        if ends and not steps:
            return path, ends[0], None
        if len(steps) != 1:
            return path, ends[0] if ends else None, f"{len(steps)} scan continuations at net {net.getName()}"
        path.append(steps[0][:3])
        net = steps[0][3]
    return path, None, "chain longer than the trace limit"


scan_ports = sorted((b for b in block.getBTerms() if re.match(r"scan_in\[\d+\]$", b.getName())),
                    key=lambda b: int(re.findall(r"\d+", b.getName())[0]))
report(len(scan_ports) == target["chains"], "scan ports", f"{len(scan_ports)} scan_in bits, {target['chains']} chains expected")

slice_order = {}
if target["slice_master"]:
    ordered = sorted(by_master.get(target["slice_master"], []), key=lambda s: [int(n) for n in re.findall(r"\d+", s.getName())])
    slice_order = {s.getName(): k for k, s in enumerate(ordered)}

for port in scan_ports:
    chain = int(re.findall(r"\d+", port.getName())[0])
    net = port.getNet()
    if net is None:
        report(False, f"scan chain {chain}", "scan_in has no net")
        continue
    path, end, problem = trace(net)
    flops = sum(1 for kind, _, _ in path if kind == "flop")
    hops = [(slice_order.get(inst.getName()), bit) for kind, inst, bit in path if kind == "slice"]
    sequential = [kind for kind, _, _ in path if kind in ("flop", "latch", "slice")]
    problems = []
    if problem:
        problems.append(problem)
    if end != f"scan_out[{chain}]":
        problems.append(f"ends at {end or 'no port'}")
    if flops == 0:
        problems.append("no scan flop")
    expected_hops = [(k, chain) for k in range(4)] if chain < target["chains_through"] else []
    if hops != expected_hops:
        problems.append(f"passes slices {hops}, expected {expected_hops}")
    if target["lockup_end"] and (not sequential or sequential[-1] != "latch"):
        problems.append("does not end on a lockup latch")
    expected_clock = target["chain_clocks"][chain] if chain < len(target["chain_clocks"]) else None
    clocks = {clock_root(inst) for kind, inst, _ in path if kind == "flop"}
    if clocks != {expected_clock}:
        problems.append(f"flops clocked by {sorted(str(c) for c in clocks)}, expected {expected_clock}")
    report(not problems, f"scan chain {chain}",
           f"{flops} scan flops on {'/'.join(sorted(str(c) for c in clocks))}, {len(hops)} slice hops, ends at {end}" + (f"; {'; '.join(problems)}" if problems else ""))

finish()
