#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_race_check.py : fabric reset against a register write, timed
# ---------------------------------------------------------------------------
"""Runs the timed bench in tests/reset_race on the register file and core registers.

Each of 48 core clock phases, 25 ps apart, is run with a fabric reset 400 ps
after the request edge and without one. Every pair must report PASS.
"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_SEQUENTIAL = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
BENCH = "fabric_reset_race"
UNITS = ["top/ahb_regfile.sv", "top/core_regs.sv", "top/handshake_request.sv",
         "common/sync_bit.sv", "common/clock_gate.sv"]
PAIRS = 96

# The kit's clock gate uses a specify form that Icarus skips; timing comes
# from the bench's own delays.
KNOWN_COMPILER_LINES = [
    re.compile(r"^\S+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
]
RESULT = re.compile(r"^RACE reset=([01]) phase=(\d+) offset=(\d+) strobes=(\d+) wrong=(\d+) "
                    r"ctrl_enable=([01xz]) error=([01xz]{3}) (PASS|FAIL)$")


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
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL tree")
    parser.add_argument("--bench", type=Path, default=ROOT / "tests" / "reset_race")
    parser.add_argument("--work", type=Path, required=True, help="build directory")
    parser.add_argument("--timeout", type=int, default=300, help="simulation limit in s")
    args = parser.parse_args()
    start = time.monotonic()

    # Sources
    sources = [args.bench / f"{BENCH}.sv"] + [args.rtl / unit for unit in UNITS]
    sequential = sorted(KIT_SEQUENTIAL.glob("asap7sc7p5t_SEQ_RVT_*.v"))
    if len(sequential) != 1:
        raise CheckError(f"expected one sequential cell model in {KIT_SEQUENTIAL}")
    sources += sequential
    for path in sources:
        if not path.exists():
            raise CheckError(f"missing {path}")

    # Simulation
    args.work.mkdir(parents=True, exist_ok=True)
    image = args.work / f"{BENCH}.vvp"
    compiled = run(["iverilog", "-g2012", "-s", BENCH, "-o", str(image), *map(str, sources)],
                   300, "iverilog")
    unknown = [line for line in (compiled.stdout + compiled.stderr).splitlines()
               if line.strip() and not any(p.match(line) for p in KNOWN_COMPILER_LINES)]
    if compiled.returncode != 0 or unknown:
        raise CheckError("iverilog failed:\n" + "\n".join(unknown[:40]))
    simulated = run(["vvp", "-n", str(image)], args.timeout, "vvp")
    if simulated.returncode != 0 or simulated.stderr.strip():
        raise CheckError("vvp failed:\n" + simulated.stderr[:4000])
    (args.work / "results.txt").write_text(simulated.stdout)

    # Check
    results = {}
    finished = False
    for line in simulated.stdout.splitlines():
        if re.search(r"\$finish called at", line):
            finished = True
            continue
        match = RESULT.match(line)
        if not match:
            raise CheckError(f"cannot read line: {line}")
        key = (match.group(1), int(match.group(2)))
        if key in results:
            raise CheckError(f"second result for {key}")
        results[key] = match
    if not finished:
        raise CheckError("simulation did not reach $finish")
    if len(results) != PAIRS:
        raise CheckError(f"{len(results)} results, expected {PAIRS}")

    failures = 0
    for reset in ("1", "0"):
        group = [results[key] for key in sorted(results) if key[0] == reset]
        failed = [match for match in group if match.group(8) == "FAIL"]
        completed = sum(match.group(7) == "000" for match in group)
        failures += len(failed)
        label = "with fabric reset" if reset == "1" else "without reset"
        print(f"{label:18s} {'FAIL' if failed else 'PASS'}  {len(group)} phases, "
              f"{completed} completed, {len(group) - completed - len(failed)} dropped, "
              f"{len(failed)} failed")
        for match in failed:
            print(f"    phase offset {match.group(3)} ps: strobes {match.group(4)}, "
                  f"wrong fields {match.group(5)}, CTRL.ENABLE {match.group(6)}, "
                  f"ERROR {match.group(7)}")
    print(f"{BENCH}: {time.monotonic() - start:.0f} s, {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset_race_check: FAIL: {error}")
        sys.exit(1)
