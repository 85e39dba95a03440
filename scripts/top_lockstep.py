#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# top_lockstep.py : top bench runs against the release 1.0 top
# ---------------------------------------------------------------------------
"""Builds the top bench on the RTL with the release 1.0 top bound beside it,
runs each of the bench's tests, and fails unless every test passes and
prints its lockstep summary, some core_clk samples are compared, and no
output differs from release 1.0 in any sample with scan_en low."""
import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = Path("designs") / "bvh_builder.json"
PAIR = Path("tests") / "lockstep" / "top_lockstep_pair.sv"
SRAM_MODELS = Path("tb") / "models"
TOP_RTL = "rtl/top"
PREFIX = "reference_"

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
                   "-Wno-MULTITOP", "--top-module"]

SUMMARY = re.compile(r"^LOCKSTEP: (\d+) core_clk, (\d+) fab_clk and (\d+) tck samples, "
                     r"(\d+) after scan_en, (\d+) mismatches$")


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


def reference_sources(commit, patches, folder):
    """Writes the top RTL of the commit, with the patches applied and every
    module renamed."""
    listed = subprocess.run(["git", "-C", str(ROOT), "ls-tree", "--name-only", f"{commit}:{TOP_RTL}"],
                            capture_output=True, text=True)
    names = [name for name in listed.stdout.split() if name.endswith(".sv")]
    if listed.returncode != 0 or not names:
        raise CheckError(f"no {TOP_RTL} at {commit}: {listed.stderr.strip()}")
    texts = {}
    for name in names:
        shown = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:{TOP_RTL}/{name}"],
                               capture_output=True, text=True)
        if shown.returncode != 0:
            raise CheckError(f"cannot read {TOP_RTL}/{name} at {commit}")
        texts[name] = shown.stdout
    if patches:
        original = folder / "patched"
        subprocess.run(["rm", "-rf", str(original)], check=True)
        (original / TOP_RTL).mkdir(parents=True)
        for name, text in texts.items():
            (original / TOP_RTL / name).write_text(text)
        for patch in patches:
            applied = subprocess.run(["git", "apply", "-p1", str(patch.resolve())], cwd=original,
                                     capture_output=True, text=True)
            if applied.returncode != 0:
                raise CheckError(f"{patch} does not apply to {TOP_RTL} at {commit}: "
                                 f"{applied.stderr.strip()}")
        texts = {name: (original / TOP_RTL / name).read_text() for name in texts}
    modules = sorted({found for text in texts.values()
                      for found in re.findall(r"^module\s+(\w+)", text, re.M)})
    if "bvh_builder" not in modules:
        raise CheckError(f"no bvh_builder module in {TOP_RTL} at {commit}")
    pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for name, text in texts.items():
        path = folder / f"{PREFIX}{name}"
        path.write_text(pattern.sub(lambda found: PREFIX + found.group(1), text))
        written.append(path)
    return written, len(modules)


def judge(name, log, status):
    lines = log.read_text(errors="replace").splitlines()
    problems = []
    if status != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        problems.append(f"bench did not pass (exit {status})")
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("LOCKSTEP:")]
    shown = [line for line in lines if line.startswith("LOCKSTEP MISMATCH")]
    counts = [0, 0, 0, 0, 0]
    if len(summaries) != 1 or summaries[0] is None:
        problems.append(f"{len(summaries)} lockstep summaries, one readable expected")
    else:
        counts = [int(value) for value in summaries[0].groups()]
    if counts[0] == 0:
        problems.append("no core_clk sample compared")
    if counts[4] or shown:
        problems.append(f"{max(counts[4], len(shown))} mismatches")
    print(f"{name:16s} {counts[0]:8d} core {counts[1]:8d} fabric {counts[2]:6d} tck "
          f"{counts[3]:7d} after scan_en {counts[4]:5d} mismatches  "
          f"{'PASS' if not problems else 'FAIL: ' + '; '.join(problems)}")
    for line in shown[:5] + [line for line in lines if line.startswith("LOCKSTEP AFTER SCAN")]:
        print(f"    {line[:400]}")
    return not problems, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--reference", required=True, help="commit of release 1.0")
    parser.add_argument("--reference-patch", type=Path, action="append", default=[],
                        help="patch applied to the reference RTL, relative to the checkout")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1], help="Verilator seeds of every test")
    parser.add_argument("--timeout", type=int, default=600, help="limit of each test in s")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--tests", nargs="+", help="bench tests to run, all by default")
    parser.add_argument("--sources", type=Path, default=ROOT,
                        help="checkout whose RTL, bench and check are read; release 1.0 comes from this one's history")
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
    plusargs = bench["plusargs"]
    if args.tests:
        plusargs = [plusarg for plusarg in plusargs if plusarg.split("=", 1)[-1] in args.tests]
        if len(plusargs) != len(set(args.tests)):
            raise CheckError(f"the bench has no test among {' '.join(args.tests)} or not all of them")

    # Sources
    patches = [sources / patch for patch in args.reference_patch]
    reference, modules = reference_sources(args.reference, patches, work / "reference")
    print(f"release 1.0 top at {args.reference}: {len(reference)} files, {modules} modules renamed, "
          f"patches: {' '.join(str(patch) for patch in args.reference_patch) or 'none'}")
    icg = work / "icg_model.sv"
    icg.write_text(ICG_MODEL)
    files = [sources / path for path in [*design["files"], *bench["files"], str(PAIR)]]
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
                         "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", str(icg), *map(str, models), *map(str, files),
                         *map(str, reference)],
                        work / "build.log", args.build_timeout, sources)
    if status != 0 or not binary.exists():
        raise CheckError(f"build failed, log {work / 'build.log'}")
    print(f"built in {time.monotonic() - start:.0f} s")

    # Tests, each a process of its own, up to --jobs at once
    runs = [(f"{plusarg.split('=', 1)[-1]}.{seed}", seed, plusarg)
            for seed in args.seeds for plusarg in plusargs]

    def simulate(run):
        name, seed, plusarg = run
        log = work / f"{name}.log"
        return run_logged([str(binary), f"+verilator+seed+{seed}", plusarg, f"+period_ns={period[0]}"],
                          log, args.timeout, sources)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        statuses = list(pool.map(simulate, runs))

    failures = 0
    totals = [0, 0, 0, 0, 0]
    for (name, _, _), status in zip(runs, statuses):
        passed, counts = judge(name, work / f"{name}.log", status)
        failures += not passed
        totals = [total + count for total, count in zip(totals, counts)]

    print(f"top_lockstep: {len(runs)} runs, {totals[0]} core_clk, {totals[1]} fab_clk and {totals[2]} tck "
          f"samples compared, {totals[3]} after scan_en not judged, {totals[4]} mismatches, "
          f"{'PASS' if failures == 0 else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"top_lockstep: FAIL: {error}")
        sys.exit(1)
