# ---------------------------------------------------------------------------
# check_scan_paths.py : scan-path false paths proved on a database
# ---------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import gzip
import itertools
import os
import re
import sys

import odb

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

# The top's exceptions cut setup through the slices' scan_out pins and to
# its own scan_out ports. The slice's own exception cuts setup to its
# scan_out ports, and its scan_in ports carry the top's exception on to the
# slice's first scan flops.
LEVELS = {
    "top": {
        "design":       "bvh_builder",
        "slice_master": "sort_slice",
        "slice_pins":   32,
        "scan_in":      0,
        "scan_out":     10,
    },
    "slice": {
        "design":       "sort_slice",
        "slice_master": None,
        "slice_pins":   0,
        "scan_in":      8,
        "scan_out":     8,
    },
}

SCAN_IN = re.compile(r"scan_in\[\d+\]$")
SCAN_OUT = re.compile(r"scan_out\[\d+\]$")
THROUGH_PATTERN = "scan_out*"
ENABLE_PORT = "scan_en"
DEPTH = 64

# ---------------------------------------------------------------------------
# Reporting
# ---------------------------------------------------------------------------

failures = collections.Counter()


def fail(message):
    failures[message] += 1


def finish(summary=()):
    for line in summary:
        print(line)
    for message, count in failures.items():
        print(f"FAIL {message}" + (f" ({count} times)" if count > 1 else ""))
    print(f"check_scan_paths: {'PASS' if not failures else f'{len(failures)} failed'}")
    sys.exit(1 if failures else 0)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=sorted(LEVELS), required=True)
parser.add_argument("--db", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
args = parser.parse_args()
target = LEVELS[args.level]

for path in [args.db] + args.liberty:
    if not os.path.isfile(path):
        fail(f"input {path} is missing")
if failures:
    finish()

db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
except Exception as error:
    fail(f"input {args.db} could not be read ({error})")
    finish()
if block.getName() != target["design"]:
    fail(f"database holds {block.getName()}, expected {target['design']}")
    finish()

# ---------------------------------------------------------------------------
# Cell functions from Liberty
# ---------------------------------------------------------------------------

library = {}
for path in args.liberty:
    with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
        text = handle.read()
    cells = list(re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.MULTILINE))
    if not cells:
        fail(f"liberty {path} holds no cell")
    for k, cell in enumerate(cells):
        body = text[cell.end():cells[k + 1].start() if k + 1 < len(cells) else len(text)]
        pins = {}
        for chunk in re.split(r"\n\s*pin\s*\(", body)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', chunk)
            direction = re.search(r"\bdirection\s*:\s*(\w+)", chunk)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
            if name is None or direction is None:
                fail(f"liberty {path}: a pin of {cell.group(1)} could not be read")
                continue
            pins[name.group(1)] = (direction.group(1), function.group(1) if function else None)
        library[cell.group(1)] = {
            "inputs":     [p for p, (d, _) in pins.items() if d == "input"],
            "outputs":    {p: f for p, (d, f) in pins.items() if d == "output"},
            "next_state": re.findall(r'\bnext_state\s*:\s*"([^"]*)"', body),
            "data_in":    re.findall(r'\bdata_in\s*:\s*"([^"]*)"', body),
        }


def evaluate(expression, values):
    if not re.fullmatch(r"[\w\s()!*+&|]*", expression):
        raise ValueError(expression)
    python = re.sub(r"\w+", lambda m: f"_{m.group(0)}", expression)
    python = python.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    return bool(eval(python, {"__builtins__": {}}, {f"_{k}": v for k, v in values.items()}))


def repeater(master):
    # Buffers and inverters have one input, and one output whose function is
    # that input or its complement.
    cell = library.get(master)
    if cell is None or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    (output, function), = cell["outputs"].items()
    source = cell["inputs"][0]
    function = re.sub(r"[\s()]", "", function or "")
    if function in (source, "!" + source):
        return source, output, function != source
    return None


def scan_flop(master):
    cell = library.get(master)
    if cell is None or len(cell["next_state"]) != 1 or not {"SE", "SI"} <= set(cell["inputs"]):
        return None
    return cell["next_state"][0]


def latch_data(master):
    cell = library.get(master)
    if cell is None or len(cell["data_in"]) != 1 or cell["next_state"] or len(cell["outputs"]) != 1:
        return None
    data = cell["data_in"][0].strip()
    return data if data in cell["inputs"] else None


selects = {}


def selects_scan_input(master, level):
    # True if the flop's next state follows SI for some D with SE at level,
    # None if its next state could not be read.
    key = (master, level)
    if key not in selects:
        expression = scan_flop(master)
        names = sorted(set(re.findall(r"\w+", expression)) - {"SE", "SI"})
        try:
            selects[key] = any(
                evaluate(expression, dict(zip(names, values), SE=level, SI=0)) !=
                evaluate(expression, dict(zip(names, values), SE=level, SI=1))
                for values in itertools.product((0, 1), repeat=len(names)))
        except (ValueError, SyntaxError, NameError):
            fail(f"liberty next_state of {master} could not be read: {expression}")
            selects[key] = None
    return selects[key]


# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

enable_levels = {}


def cell_text(inst):
    master = inst.getMaster().getName()
    modelled = inst.getMaster().isBlock() or master in library
    return f"{inst.getName()} ({master}{'' if modelled else ', no Liberty model read'})"


def drivers_of(net):
    return ([b for b in net.getBTerms() if b.getIoType() == "INPUT"],
            [i for i in net.getITerms() if i.isOutputSignal()])


def enable_level(net):
    # Level of net while scan_en is 0, walked back through repeaters only.
    path = []
    for _ in range(DEPTH):
        if net is None:
            return None, "an unconnected pin"
        if net.getId() in enable_levels:
            level = enable_levels[net.getId()]
            break
        ports, drivers = drivers_of(net)
        if len(ports) + len(drivers) != 1:
            return None, f"net {net.getName()} with {len(ports) + len(drivers)} drivers"
        if ports:
            if ports[0].getName() != ENABLE_PORT:
                return None, f"port {ports[0].getName()}"
            level = 0
            break
        inst = drivers[0].getInst()
        found = repeater(inst.getMaster().getName())
        if found is None:
            return None, f"{cell_text(inst)}, not a buffer or inverter"
        path.append((net, found[2]))
        net = inst.findITerm(found[0]).getNet()
    else:
        return None, f"more than {DEPTH} repeaters"
    for step, inverting in reversed(path):
        level ^= inverting
        enable_levels[step.getId()] = level
    return level, None


enable_pins = collections.Counter()


def check_enable(inst, pin):
    iterm = inst.findITerm(pin)
    level, problem = enable_level(iterm.getNet() if iterm else None)
    where = f"{inst.getName()}/{pin}"
    if problem:
        fail(f"{where} does not come from {ENABLE_PORT} through buffers and inverters: reaches {problem}")
    elif inst.getMaster().isBlock():
        enable_pins["slice scan_en"] += 1
        if level != 0:
            fail(f"{where} is 1 while {ENABLE_PORT} is 0")
    else:
        enable_pins["scan flop SE"] += 1
        if selects_scan_input(inst.getMaster().getName(), level):
            fail(f"{where} is {level} while {ENABLE_PORT} is 0, so SI is selected")


# ---------------------------------------------------------------------------
# Forward walk
# ---------------------------------------------------------------------------

walked = set()
loads = collections.Counter()


def load_kind(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        if master.getName() == target["slice_master"] and SCAN_IN.match(pin):
            return "slice scan_in", None
        return None, None
    outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
    if scan_flop(master.getName()) and pin == "SI":
        return "scan flop SI", None
    if latch_data(master.getName()) == pin:
        return "lockup latch D", outputs[0].getNet() if outputs else None
    found = repeater(master.getName())
    if found and found[0] == pin:
        return "chain repeater", inst.findITerm(found[1]).getNet()
    return None, None


def walk(net):
    queue = [net]
    while queue:
        net = queue.pop()
        if net is None or net.getId() in walked:
            continue
        walked.add(net.getId())
        ports, drivers = drivers_of(net)
        if len(ports) + len(drivers) != 1:
            fail(f"net {net.getName()} has {len(ports) + len(drivers)} drivers")

        for bterm in net.getBTerms():
            if bterm.getIoType() != "OUTPUT":
                continue
            if SCAN_OUT.match(bterm.getName()):
                loads["scan_out port"] += 1
            else:
                fail(f"net {net.getName()} drives port {bterm.getName()}, which is not a scan output")

        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            kind, onward = load_kind(iterm)
            if kind is None:
                fail(f"net {net.getName()} loads pin {iterm.getMTerm().getName()} of {cell_text(inst)}, "
                     f"which is no scan input, lockup latch or chain repeater")
                continue
            loads[kind] += 1
            if kind == "scan flop SI":
                check_enable(inst, "SE")
            elif kind == "slice scan_in":
                check_enable(inst, ENABLE_PORT)
            queue.append(onward)


# ---------------------------------------------------------------------------
# Starts
# ---------------------------------------------------------------------------

starts = collections.Counter()

# The top's exception names its pins by pattern, so every pin that the
# pattern matches must be a slice's scan output.
through_masters = {m.getName() for lib in db.getLibs() for m in lib.getMasters()
                   if any(fnmatch.fnmatchcase(t.getName(), THROUGH_PATTERN) for t in m.getMTerms())}
for inst in block.getInsts():
    if inst.getMaster().getName() not in through_masters:
        continue
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if not fnmatch.fnmatchcase(name, THROUGH_PATTERN):
            continue
        if inst.getMaster().getName() != target["slice_master"] or not SCAN_OUT.match(name):
            fail(f"pin {name} of {cell_text(inst)} matches */{THROUGH_PATTERN}")
        elif iterm.getNet() is None:
            fail(f"pin {inst.getName()}/{name} has no net")
        else:
            starts["slice scan_out pins"] += 1
            walk(iterm.getNet())

for bterm in block.getBTerms():
    if target["scan_in"] and SCAN_IN.match(bterm.getName()):
        starts["scan_in ports"] += 1
        walk(bterm.getNet())

# Back from each scan_out port to the chain's last element. A flop's output
# also feeds its functional loads, which stay timed, so only a latch's
# output is walked forward again.
sources = collections.Counter()
for bterm in block.getBTerms():
    if not SCAN_OUT.match(bterm.getName()):
        continue
    starts["scan_out ports"] += 1
    net = bterm.getNet()
    source = None
    for _ in range(DEPTH):
        ports, drivers = drivers_of(net) if net else ([], [])
        if len(ports) + len(drivers) != 1 or ports:
            source = f"{len(drivers)} cells and {len(ports)} ports driving {net.getName() if net else 'no net'}"
            break
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        found = repeater(master)
        if found:
            net = inst.findITerm(found[0]).getNet()
            continue
        if inst.getMaster().isBlock() and master == target["slice_master"] and \
                SCAN_OUT.match(drivers[0].getMTerm().getName()):
            sources["slice scan_out"] += 1
        elif scan_flop(master):
            sources["scan flop"] += 1
        elif latch_data(master):
            sources["lockup latch"] += 1
            walk(net)
        else:
            source = cell_text(inst)
        break
    else:
        source = f"more than {DEPTH} repeaters"
    if source:
        fail(f"port {bterm.getName()} is driven from {source}, not a chain's last element through repeaters")

for name, key in (("slice scan_out pins", "slice_pins"), ("scan_in ports", "scan_in"), ("scan_out ports", "scan_out")):
    if starts[name] != target[key]:
        fail(f"{starts[name]} {name} found, {target[key]} expected")

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------


def listing(counter):
    return ", ".join(f"{k} {v}" for k, v in sorted(counter.items())) or "none"


finish([
    f"database        {args.db} ({block.getName()})",
    f"starts          {listing(starts)}",
    f"nets walked     {len(walked)}",
    f"loads           {listing(loads)}",
    f"scan_out from   {listing(sources)}",
    f"enables traced  {listing(enable_pins)}, on {len(enable_levels)} nets back to {ENABLE_PORT}",
])
