#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_x_check.py : control outputs known after reset, four-state
# ---------------------------------------------------------------------------
"""Simulates a level's RTL in Icarus from an all-x start through its resets.

The bench in tests/reset_x holds every input at its idle value, runs the
clocks at their functional periods and releases the resets after their
minimum length. Every control output below is then sampled once a core
cycle and must be 0 or 1 in every sample.
"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_SEQUENTIAL = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
MINIMUM_SAMPLES = 3000

LEVELS = {
    "slice": {
        "design": "sort_slice",
        "bench": "reset_x_slice",
        "rtl": ["common", "slice"],
        "outputs": ["run_valid", "sts_busy", "mem_ack", "scan_out"],
    },
    "top": {
        "design": "bvh_builder",
        "bench": "reset_x_top",
        "rtl": ["common", "slice", "top"],
        "outputs": ["prim_ready", "node_valid", "node_first", "node_last",
                    "ahb_hreadyout", "ahb_hresp", "tp_tdo", "scan_out"],
    },
}

# Three compiler messages leave the simulation unchanged and are expected:
# the kit's clock gate uses a specify form that Icarus skips (timing is not
# simulated), a part select makes an always_comb sensitive to the whole
# vector, and a loop's bounds are judged for synthesis only. Every other message
# fails the run.
KNOWN_COMPILER_LINES = [
    re.compile(r"^\S+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
    re.compile(r"^\S+: sorry: constant selects in always_\* processes are not fully "
               r"supported \(the process will be sensitive to all bits in '[^']+'\)\.$"),
    re.compile(r"^\S+: warning: A for statement must (compare against a constant value|"
               r"have a constant initial value) to be synthesized in an always_comb process\.$"),
]


class CheckError(Exception):
    pass


def run(command, timeout, what):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError as error:
        raise CheckError(f"{what}: {error}") from error
    except subprocess.TimeoutExpired as error:
        raise CheckError(f"{what}: no result after {timeout} s") from error


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL tree")
    parser.add_argument("--models", type=Path, default=ROOT / "tb" / "models",
                        help="SRAM models")
    parser.add_argument("--bench", type=Path, default=ROOT / "tests" / "reset_x")
    parser.add_argument("--work", type=Path, required=True, help="build directory")
    parser.add_argument("--timeout", type=int, default=900, help="simulation limit in s")
    args = parser.parse_args()
    level = LEVELS[args.level]
    start = time.monotonic()

    # Sources
    bench = args.bench / f"{level['bench']}.sv"
    sources = [bench]
    for group in level["rtl"]:
        files = sorted((args.rtl / group).glob("*.sv"))
        if not files:
            raise CheckError(f"no RTL in {args.rtl / group}")
        sources += files
    models = sorted(args.models.glob("*.v"))
    if not models:
        raise CheckError(f"no SRAM models in {args.models}")
    sequential = sorted(KIT_SEQUENTIAL.glob("asap7sc7p5t_SEQ_RVT_*.v"))
    if len(sequential) != 1:
        raise CheckError(f"expected one sequential cell model in {KIT_SEQUENTIAL}")
    sources += models + sequential
    for path in sources:
        if not path.exists():
            raise CheckError(f"missing {path}")

    # Samples
    args.work.mkdir(parents=True, exist_ok=True)
    fields = " ".join(f"{name}=%b" for name in level["outputs"])
    values = ", ".join(f"dut.{name}" for name in level["outputs"])
    (args.work / "control_outputs.svh").write_text(
        f"$fdisplay(trace, \"%0.3f {fields}\", $realtime, {values});\n")

    # Simulation
    image = args.work / f"{level['bench']}.vvp"
    trace_file = args.work / "trace.txt"
    trace_file.unlink(missing_ok=True)
    compiled = run(["iverilog", "-g2012", "-I", str(args.work), "-s", level["bench"],
                    "-o", str(image), *map(str, sources)], 600, "iverilog")
    unknown = [line for line in (compiled.stdout + compiled.stderr).splitlines()
               if line.strip() and not any(p.match(line) for p in KNOWN_COMPILER_LINES)]
    if compiled.returncode != 0 or unknown:
        raise CheckError("iverilog failed:\n" + "\n".join(unknown[:40]))
    simulated = run(["vvp", "-n", str(image), f"+trace={trace_file}"], args.timeout, "vvp")
    messages = [line for line in simulated.stdout.splitlines()
                if line.strip() and not re.search(r"\$finish called at", line)]
    if (simulated.returncode != 0 or messages or simulated.stderr.strip()
            or "$finish called" not in simulated.stdout):
        raise CheckError("vvp failed:\n" + "\n".join(
            (messages + simulated.stderr.splitlines())[:40]))

    # Check
    if not trace_file.exists():
        raise CheckError(f"no trace in {trace_file}")
    samples = trace_file.read_text().splitlines()
    if len(samples) < MINIMUM_SAMPLES:
        raise CheckError(f"{len(samples)} samples, fewer than {MINIMUM_SAMPLES}")
    unknown_at = {name: [] for name in level["outputs"]}
    pattern = re.compile(r"^(\d+\.\d+)" + "".join(
        rf" {name}=([01xzXZ]+)" for name in level["outputs"]) + "$")
    for line in samples:
        match = pattern.match(line)
        if not match:
            raise CheckError(f"cannot read sample: {line}")
        for name, value in zip(level["outputs"], match.groups()[1:]):
            if re.search(r"[xzXZ]", value):
                unknown_at[name].append((match.group(1), value))

    failures = 0
    first = samples[0].split()[0]
    last = samples[-1].split()[0]
    for name in level["outputs"]:
        unknown = unknown_at[name]
        failures += bool(unknown)
        if unknown:
            print(f"{name:14s} FAIL  unknown in {len(unknown)} of {len(samples)} samples, "
                  f"first at {unknown[0][0]} ns ({unknown[0][1]})")
        else:
            print(f"{name:14s} PASS  known in all {len(samples)} samples")
    print(f"{level['design']}: samples from {first} to {last} ns after a 160 ns reset, "
          f"{time.monotonic() - start:.0f} s, {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset_x_check: FAIL: {error}")
        sys.exit(1)
