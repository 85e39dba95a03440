#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# slice_ingest_check.py : top bench runs with the slice ingest check
# ---------------------------------------------------------------------------
"""Builds the top bench on the RTL with the slice ingest check bound to every
slice, runs each of the bench's tests, and fails unless every test passes,
every slice reports, at least one ingest is seen, and no cfg_load came while
a slice was ingesting."""
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = Path("designs") / "bvh_builder.json"
CHECK = Path("tb") / "checks" / "slice_ingest_check.sv"
SRAM_MODELS = Path("tb") / "models"
SLICES = 4
SEED = 1

# Kit clock gate, from its Liberty function: the enable is latched while the
# clock is low.
ICG_MODEL = """\
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
    logic enabled;
    always_latch if (!CLK) enabled = ENA | SE;
    assign GCLK = CLK & enabled;
endmodule
"""

VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module"]

SUMMARY = re.compile(r"^INGEST CHECK (\S+): (\d+) ingests, (\d+) violations$")


class CheckError(Exception):
    pass


def run_logged(command, log, timeout, cwd):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd,
                                  timeout=timeout).returncode
        except FileNotFoundError as error:
            raise CheckError(f"cannot run {command[0]}: {error}") from error
        except subprocess.TimeoutExpired as error:
            raise CheckError(f"{log.name}: no end within {timeout} s") from error


def judge(name, log, status):
    lines = log.read_text(errors="replace").splitlines()
    problems = []
    if status != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        problems.append(f"bench did not pass (exit {status})")
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("INGEST CHECK")]
    if None in summaries:
        problems.append("an unparsed INGEST CHECK line")
        summaries = [found for found in summaries if found]
    if len({found.group(1) for found in summaries}) != SLICES or len(summaries) != SLICES:
        problems.append(f"{len(summaries)} slice reports, {SLICES} expected")
    ingests = sum(int(found.group(2)) for found in summaries)
    violations = sum(int(found.group(3)) for found in summaries)
    shown = [line for line in lines if line.startswith("INGEST VIOLATION")]
    if ingests == 0:
        problems.append("no slice ingest seen")
    if violations or shown:
        problems.append(f"{max(violations, len(shown))} violations")
    print(f"{name:14s} {ingests:5d} ingests {violations:4d} violations  "
          f"{'PASS' if not problems else 'FAIL: ' + '; '.join(problems)}")
    for line in shown[:5]:
        print(f"    {line}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300, help="limit of each test in s")
    parser.add_argument("--build-timeout", type=int, default=1200)
    parser.add_argument("--sources", type=Path, default=ROOT,
                        help="checkout whose RTL, bench and check are read")
    args = parser.parse_args()

    sources = args.sources.resolve()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not (sources / DESIGN).exists():
        raise CheckError(f"missing {sources / DESIGN}")
    design = json.loads((sources / DESIGN).read_text())
    bench = design["bench"]
    period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(period) != 1 or not bench.get("plusargs"):
        raise CheckError(f"{DESIGN}: no single core_clk period or no bench tests")

    icg = work / "icg_model.sv"
    icg.write_text(ICG_MODEL)
    files = [sources / path for path in [*design["files"], *bench["files"], str(CHECK)]]
    models = sorted((sources / SRAM_MODELS).glob("*.v"))
    missing = [str(path) for path in files if not path.exists()]
    if missing or not models:
        raise CheckError(f"missing {', '.join(missing) or sources / SRAM_MODELS}")
    includes = sorted({f"-I{path.parent}" for path in files})

    # Build
    start = time.monotonic()
    binary = work / "obj" / "bench"
    status = run_logged(["verilator", *VERILATOR_FLAGS, bench["top"], "--Mdir", str(work / "obj"),
                         "-o", "bench", "-j", str(args.jobs), "--output-groups", str(args.jobs),
                         "--output-split-cfuncs", "1000", *includes,
                         "-MAKEFLAGS", "OPT_FAST=-O1", str(icg), *map(str, models), *map(str, files)],
                        work / "build.log", args.build_timeout, sources)
    if status != 0 or not binary.exists():
        raise CheckError(f"build failed, log {work / 'build.log'}")
    print(f"built in {time.monotonic() - start:.0f} s")

    # Tests
    failures = 0
    for plusarg in bench["plusargs"]:
        name = plusarg.split("=", 1)[-1]
        log = work / f"{name}.log"
        status = run_logged([str(binary), f"+verilator+seed+{SEED}", plusarg,
                             f"+period_ns={period[0]}"], log, args.timeout, sources)
        failures += not judge(name, log, status)

    print(f"slice_ingest_check: {len(bench['plusargs'])} tests, "
          f"{'PASS' if failures == 0 else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"slice_ingest_check: FAIL: {error}")
        sys.exit(1)
