#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift_sim.py : shift simulation through every scan chain
# ---------------------------------------------------------------------------
"""Shifts a pseudo-random pattern through every chain of a scan netlist.

The netlist is simulated in Icarus Verilog with the kit's cell models, read
at run time, so that an undriven scan input or a chain that starts from an
unknown state shows as x at scan_out. Every chain is checked against its
scan_chains.json: the bits at scan_out must be the bits given at scan_in,
delayed by the chain's cells and inverted once for each inverting cell.
All clocks shift together, and every input other than the clocks, scan_en
and scan_in is held at 0.
"""

import argparse
import json
import random
import re
import subprocess
import sys
import time
from pathlib import Path

KIT_MODELS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
KIT_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
SRAM_MODELS = Path(__file__).resolve().parent.parent / "tb" / "models"
SHIFT_PERIOD = 5.0

# The kit's clock gate models use a specify form that Icarus skips. Timing is
# not simulated here, so these lines are expected and every other compiler
# message fails the run.
KNOWN_COMPILER_LINES = [
    re.compile(r"^\S+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
]


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def write_netlist(odb, netlist):
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not netlist.exists():
        raise CheckError(f"openroad could not write {netlist} from {odb}:\n"
                         f"{result.stdout[-2000:]}{result.stderr[-2000:]}")


def module_text(netlist_text, name):
    match = re.search(rf"^module\s+{re.escape(name)}\s*\((.*?)^endmodule",
                      netlist_text, re.S | re.M)
    if not match:
        raise CheckError(f"no module {name} in the netlist")
    return match.group(1)


def ports_of(text):
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise CheckError("no port declarations found")
    return ports


def instances_of(text):
    instances = []
    for cell, name in re.findall(
            r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
            text, re.M):
        if cell not in ("module", "input", "output", "inout", "wire", "assign"):
            instances.append((cell, name.lstrip("\\")))
    return instances


def load_chains(path):
    try:
        description = json.loads(Path(path).read_text())
        chains = description["chains"]
        for chain in chains:
            if chain["length"] != len(chain["cells"]):
                raise CheckError(f"{path}: chain {chain['index']} gives length "
                                 f"{chain['length']} for {len(chain['cells'])} cells")
        return description
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"{path}: {error}") from error


def bit_index(pin):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if not match:
        raise CheckError(f"cannot read the bit of {pin}")
    return match.group(1), int(match.group(2))


# ---------------------------------------------------------------------------
# Expected chains
# ---------------------------------------------------------------------------
# A chain that ends in a hardened block continues through the chain of the
# same number in each instance of that block in index order, and leaves on
# the top's scan_out of that number (chains 0 to 7 through slices 0 to 3).
def expected_chains(description, block_description, block_instances):
    expected = []
    for chain in description["chains"]:
        _, number = bit_index(chain["scan_in"])
        cells = list(chain["cells"])
        if chain["ending"] == "block":
            if block_description is None:
                raise CheckError(f"chain {chain['index']} ends in a block, "
                                 "but no block netlist and chain file were given")
            instance, pin = chain["ends_at"].replace("\\", "").rsplit("/", 1)
            if not block_instances or block_instances[0] != instance:
                raise CheckError(f"chain {chain['index']} ends at {instance}, "
                                 f"the first block instance is {block_instances[:1]}")
            if bit_index(pin) != ("scan_in", number):
                raise CheckError(f"chain {chain['index']} enters {pin}")
            inner = [c for c in block_description["chains"]
                     if bit_index(c["scan_in"]) == ("scan_in", number)]
            if len(inner) != 1 or inner[0]["ends_at"] != f"scan_out[{number}]":
                raise CheckError(f"the block has no chain from scan_in[{number}] "
                                 f"to scan_out[{number}]")
            for _ in block_instances:
                cells += inner[0]["cells"]
            scan_out = f"scan_out[{number}]"
        elif chain["ending"] in ("latch", "port"):
            scan_out = chain["ends_at"]
        else:
            raise CheckError(f"chain {chain['index']}: unknown ending {chain['ending']}")
        expected.append({"index": chain["index"], "clock": chain["clock"],
                         "scan_in": chain["scan_in"], "scan_out": scan_out,
                         "cells": cells})
    return expected


# Half periods from the bit's arrival at scan_in (low phase of cycle 0) to the
# sample at the end of a low phase. Even slots are low phases.
def latency_of(cells):
    slot = 0
    for cell in cells:
        edge = cell["edge"]
        if edge == "rise":
            slot = slot + 1 if slot % 2 == 0 else slot + 2
        elif edge == "fall":
            slot = slot + 2 if slot % 2 == 0 else slot + 1
        elif edge == "low":
            slot = slot if slot % 2 == 0 else slot + 1
        elif edge == "high":
            slot = slot if slot % 2 == 1 else slot + 1
        else:
            raise CheckError(f"{cell['name']}: unknown edge {edge}")
    return (slot + 1) // 2


def parity_of(cells):
    for cell in cells:
        if not isinstance(cell.get("inverts"), bool):
            raise CheckError(f"{cell['name']}: inverts is not true or false")
    return sum(1 for cell in cells if cell["inverts"]) % 2


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit ships RVT models only. The LVT cells have the same functions, so
# the models are renamed for them.
def write_cell_models(path):
    text = []
    for group in KIT_FILES:
        files = sorted(KIT_MODELS.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(files) != 1:
            raise CheckError(f"expected one {group} model in {KIT_MODELS}, found {len(files)}")
        text.append(files[0].read_text())
    empty = KIT_MODELS / "empty.v"
    if not empty.exists():
        raise CheckError(f"missing {empty}")
    text.append(empty.read_text())
    rvt = "\n".join(text)
    lvt = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", rvt)
    lvt = re.sub(r"^primitive.*?^endprimitive\s*$", "", lvt, flags=re.S | re.M)
    path.write_text(rvt + "\n" + lvt)
    return set(re.findall(r"^module\s+(\w+)", rvt + lvt, re.M))


# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------
def write_bench(path, design, ports, clocks, scan_enable, cycles, pattern_file, trace_file):
    scan_width = ports["scan_in"][1]
    lines = ["`timescale 1ns/10ps", "module scan_shift_bench;", ""]
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"    reg  {vector}{name} = {width}'d0;")
        else:
            lines.append(f"    wire {vector}{name};")
    lines += ["", f"    reg  [{scan_width - 1}:0] pattern [0:{cycles - 1}];",
              "    integer trace;", "    integer cycle;", ""]
    connections = ",\n".join(f"        .{name}({name})" for name in sorted(ports))
    lines += [f"    {design} dut (", connections, "    );", ""]
    half = SHIFT_PERIOD / 2
    for clock in clocks:
        lines.append(f"    always #{half} {clock} = ~{clock};")
    lines += ["",
              "    initial begin",
              f"        $readmemb(\"{pattern_file}\", pattern);",
              f"        trace = $fopen(\"{trace_file}\", \"w\");",
              f"        {scan_enable} = 1'b1;",
              f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "            #0.5 scan_in = pattern[cycle];",
              f"            #{half - 1.0} $fdisplay(trace, \"%b\", scan_out);",
              f"            #{SHIFT_PERIOD - half + 0.5};",
              "        end",
              "        $fclose(trace);",
              "        $finish;",
              "    end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def run(command, timeout, what):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError as error:
        raise CheckError(f"{what}: {error}") from error
    except subprocess.TimeoutExpired as error:
        raise CheckError(f"{what}: no result after {timeout} s") from error
    return result


# A failing chain is searched for the pattern at other delays and inverted,
# which tells a cell too many or too few from a broken link.
def found_elsewhere(observed, sent, latency, cycles, margin):
    for shift in range(-latency, cycles - latency - margin):
        for invert in (0, 1):
            if (shift or invert) and all(
                    observed[t] == str(int(sent[t - latency - shift]) ^ invert)
                    for t in range(max(latency, latency + shift), cycles)):
                return (f", pattern found {shift:+d} cycles off"
                        f"{' and inverted' if invert else ''}")
    return ", pattern not found at any delay"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="placed or routed database")
    source.add_argument("--netlist", type=Path, help="scan netlist")
    parser.add_argument("--chains", type=Path, required=True, help="scan_chains.json")
    block = parser.add_mutually_exclusive_group()
    block.add_argument("--block-odb", type=Path, help="hardened block's database")
    block.add_argument("--block-netlist", type=Path, help="hardened block's scan netlist")
    parser.add_argument("--block-chains", type=Path, help="hardened block's scan_chains.json")
    parser.add_argument("--work", type=Path, required=True, help="build directory")
    parser.add_argument("--margin", type=int, default=64, help="extra bits per chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in s")
    args = parser.parse_args()
    start = time.monotonic()

    args.work.mkdir(parents=True, exist_ok=True)
    for path in (args.odb, args.netlist, args.chains, args.block_odb,
                 args.block_netlist, args.block_chains):
        if path is not None and not path.exists():
            raise CheckError(f"missing {path}")

    # Netlists
    description = load_chains(args.chains)
    design = description["design"]
    netlist = args.netlist
    if args.odb:
        netlist = args.work / f"{design}_scan.v"
        write_netlist(args.odb, netlist)
    sources = [netlist]
    block_description = None
    if args.block_chains:
        block_description = load_chains(args.block_chains)
        block_netlist = args.block_netlist
        if args.block_odb:
            block_netlist = args.work / f"{block_description['design']}_scan.v"
            write_netlist(args.block_odb, block_netlist)
        if block_netlist is None:
            raise CheckError("--block-chains needs --block-odb or --block-netlist")
        sources.append(block_netlist)

    print(f"{design}: netlist {netlist}" + (f" from {args.odb}" if args.odb else ""))
    text = module_text(netlist.read_text(), design)
    ports = ports_of(text)
    instances = instances_of(text)
    block_instances = []
    if block_description:
        block_name = block_description["design"]
        numbered = []
        for cell, name in instances:
            if cell == block_name:
                match = re.search(r"\[(\d+)\]", name)
                if not match:
                    raise CheckError(f"block instance {name} carries no index")
                numbered.append((int(match.group(1)), name))
        block_instances = [name for _, name in sorted(numbered)]
        block_text = module_text(block_netlist.read_text(), block_name)
        instances += instances_of(block_text)

    # Models
    models = args.work / "cell_models.v"
    defined = write_cell_models(models)
    sram_files = sorted(SRAM_MODELS.glob("*.v"))
    for path in sram_files:
        defined |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    defined |= {design} | ({block_description["design"]} if block_description else set())
    missing = sorted({cell for cell, _ in instances} - defined)
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")

    # Chains and pattern
    chains = expected_chains(description, block_description, block_instances)
    scan_width = ports.get("scan_in", (None, 0))[1]
    if ports.get("scan_out", (None, 0))[1] != scan_width or not scan_width:
        raise CheckError("scan_in and scan_out are missing or differ in width")
    if description["scan_enable"] not in ports:
        raise CheckError(f"no port {description['scan_enable']}")
    clocks = sorted({chain["clock"] for chain in chains})
    for clock in clocks:
        if clock not in ports:
            raise CheckError(f"no clock port {clock}")
    for chain in chains:
        chain["in_bit"] = bit_index(chain["scan_in"])[1]
        chain["out_bit"] = bit_index(chain["scan_out"])[1]
        chain["latency"] = latency_of(chain["cells"])
        chain["parity"] = parity_of(chain["cells"])
    cycles = max(chain["latency"] + len(chain["cells"]) + args.margin for chain in chains)

    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(scan_width)] for _ in range(cycles)]
    pattern_file = args.work / "pattern.txt"
    pattern_file.write_text("".join(
        "".join(str(bits[b]) for b in reversed(range(scan_width))) + "\n" for bits in pattern))

    # Simulation
    trace_file = args.work / "trace.txt"
    trace_file.unlink(missing_ok=True)
    bench = args.work / "scan_shift_bench.v"
    write_bench(bench, design, ports, clocks, description["scan_enable"], cycles,
                pattern_file, trace_file)
    image = args.work / "scan_shift_bench.vvp"
    compiled = run(["iverilog", "-g2012", "-o", str(image), str(bench), str(models),
                    *map(str, sram_files), *map(str, sources)], 1800, "iverilog")
    unknown = [line for line in (compiled.stdout + compiled.stderr).splitlines()
               if line.strip() and not any(p.match(line) for p in KNOWN_COMPILER_LINES)]
    if compiled.returncode != 0 or unknown:
        raise CheckError("iverilog failed:\n" + "\n".join(unknown[:40]))
    simulated = run(["vvp", "-n", str(image)], args.timeout, "vvp")
    messages = [line for line in simulated.stdout.splitlines()
                if line.strip() and "$finish called" not in line]
    if simulated.returncode != 0 or messages or simulated.stderr.strip():
        raise CheckError("vvp failed:\n" + "\n".join((messages + simulated.stderr.splitlines())[:40]))
    trace = trace_file.read_text().split() if trace_file.exists() else []
    if len(trace) != cycles or any(len(line) != scan_width for line in trace):
        raise CheckError(f"trace has {len(trace)} of {cycles} cycles")

    # Comparison
    failures = 0
    for chain in chains:
        latency = chain["latency"]
        column = scan_width - 1 - chain["out_bit"]
        observed = [line[column] for line in trace]
        sent = [str(bits[chain["in_bit"]] ^ chain["parity"]) for bits in pattern]
        checked = cycles - latency
        wrong = [t for t in range(latency, cycles) if observed[t] != sent[t - latency]]
        unknown_bits = sum(1 for t in range(latency, cycles) if observed[t] not in "01")
        verdict = "FAIL" if wrong else "PASS"
        failures += bool(wrong)
        detail = f"{len(wrong)} of {checked} bits wrong, {unknown_bits} unknown"
        if wrong:
            detail += f", first at cycle {wrong[0]}"
            detail += found_elsewhere(observed, sent, latency, cycles, args.margin)
        print(f"chain {chain['index']:2d}  {chain['clock']:9s} {chain['scan_in']:12s} -> "
              f"{chain['scan_out']:12s} {len(chain['cells']):5d} cells  latency "
              f"{latency:5d}  inversion {chain['parity']}  {verdict}  {detail}")

    print(f"{design}: {len(chains)} chains, {cycles} shift cycles at {SHIFT_PERIOD} ns, "
          f"{time.monotonic() - start:.0f} s, "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_shift_sim: FAIL: {error}")
        sys.exit(1)
