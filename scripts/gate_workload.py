#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_workload.py : workload batch figures from gate-level simulation
# ---------------------------------------------------------------------------
"""Runs the top bench's workload test on the gate-level netlists.

The gate-level batch cycles must equal those of the same bench on the RTL,
and each slice's stall count must equal the reference model's.
"""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "model"))

from scan_shift_sim import CheckError, instances_of, module_text, write_netlist  # noqa: E402

TOP = "bvh_builder"
SLICE = "sort_slice"
SLICES = 4
BENCH = "bvh_builder_tb"
CASE = "workload"
CASE_FILES = ["prim", "node", "batch", "info"]
DESIGN = Path("designs") / "bvh_builder.json"
SRAM_MODELS = Path("tb") / "models"

LIBERTY = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
LIBERTY_VTS = ["RVT", "LVT"]
PHYSICAL_CELLS = Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell/empty.v")

# The C++ is built without optimization. The run covers about 8 us, and an
# optimized build of the flat netlists takes over ten minutes.
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-ZERODLY", "--top-module", BENCH,
                   "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0"]

# Scheduling notes on a flat netlist and the clock gate's latch leave the
# results unchanged. Every other warning and every error fails the build.
KNOWN_WARNINGS = {"UNOPTFLAT", "UNOPTTHREADS", "LATCH", "COMBDLY"}

# The kit's clock gates carry a state table, which read_liberty leaves out,
# so they get this model. The latch is open while CLK is low.
CLOCK_GATE = """\
module {name} (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;
    reg    enabled = 1'b0;

    always @*
        if (!CLK)
            enabled = ENA | SE;

    assign GCLK = CLK & enabled;
endmodule
"""

# The bench checks each STALLS register against the model but prints only the
# largest, so this monitor keeps the last value read from each on the bus.
STALL_MONITOR = """\
`timescale 1ns/1ps
module stall_monitor (
    input logic        clk,
    input logic        hsel,
    input logic [7:0]  haddr,
    input logic [1:0]  htrans,
    input logic        hwrite,
    input logic        hready,
    input logic        hresp,
    input logic [31:0] hrdata
);
    logic        pending = 1'b0;
    logic [7:0]  pending_addr = '0;
    logic [31:0] stalls [0:3];
    int          reads  [0:3] = '{default: 0};

    always @(posedge clk) begin
        if (hready) begin
            if (pending && !hresp && pending_addr[7:4] == 4'h2 && pending_addr[1:0] == 2'b00) begin
                stalls[pending_addr[3:2]] = hrdata;
                reads[pending_addr[3:2]]++;
            end
            pending      = hsel && htrans[1] && !hwrite;
            pending_addr = haddr;
        end
    end

    final
        for (int s = 0; s < 4; s++)
            if (reads[s] > 0)
                $display("BUS STALLS%0d %0d after %0d reads", s, stalls[s], reads[s]);
endmodule

bind bvh_builder_tb stall_monitor u_stall_monitor (
    .clk    (fab_clk),
    .hsel   (pin_ahb_hsel),
    .haddr  (pin_ahb_haddr),
    .htrans (pin_ahb_htrans),
    .hwrite (pin_ahb_hwrite),
    .hready (ahb_hreadyout),
    .hresp  (ahb_hresp),
    .hrdata (ahb_hrdata)
);
"""


# ---------------------------------------------------------------------------
# Processes
# ---------------------------------------------------------------------------
# The C++ build runs under make, so a time-out ends the whole process group.
def run_logged(command, log, timeout, what, cwd=None):
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                       cwd=cwd, start_new_session=True)
        except FileNotFoundError as error:
            raise CheckError(f"{what}: {error}") from error
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{what}: no result after {timeout} s, log {log}")
    return status


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
def liberty_files():
    files = []
    for group in LIBERTY_GROUPS:
        for vt in LIBERTY_VTS:
            found = sorted(path for path in LIBERTY.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")
                           if "FAKE" not in path.name)
            if len(found) != 1:
                raise CheckError(f"expected one {group} {vt} typical Liberty in {LIBERTY}, "
                                 f"found {len(found)}")
            files.append(found[0])
    return files


def liberty_cells(path):
    opener = ["zcat", "-f", str(path)]
    text = subprocess.run(opener, capture_output=True, text=True, check=True).stdout
    return set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))


def write_cell_models(path, work):
    files = liberty_files()
    script = work / "cell_models.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {file}\n" for file in files)
                      + f"opt_clean\nwrite_verilog -noattr {path}\n")
    log = work / "cell_models.log"
    if run_logged(["yosys", "-q", "-s", str(script)], log, 600, "yosys") != 0 or not path.exists():
        raise CheckError(f"yosys could not write the cell models, log {log}")

    # Every flop and latch starts as if it had stored a 0 at D, as the RTL
    # registers start at 0 in the RTL run. The bench checks prim_ready and
    # node_valid at the first clock edge, before the synchronous resets act.
    text = path.read_text()
    states = set(re.findall(r"^\s*reg\s+(\w+)\s*;", text, re.M))
    if states - {"IQ", "IQN"}:
        raise CheckError(f"unexpected cell state {', '.join(sorted(states - {'IQ', 'IQN'}))}")
    text = re.sub(r"^(\s*reg\s+IQN)\s*;", r"\1 = 1'b1;", text, flags=re.M)
    text = re.sub(r"^(\s*reg\s+IQ)\s*;", r"\1 = 1'b0;", text, flags=re.M)
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    listed = set()
    for file in files:
        listed |= liberty_cells(file)
    gates = sorted(cell for cell in listed - defined if cell.startswith("ICG"))
    unmodelled = sorted(listed - defined - set(gates))
    if unmodelled:
        raise CheckError(f"read_liberty gave no model for {', '.join(unmodelled)}")
    if not PHYSICAL_CELLS.exists():
        raise CheckError(f"missing {PHYSICAL_CELLS}")
    physical = PHYSICAL_CELLS.read_text()
    physical += re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", physical)
    text += "\n" + "\n".join(CLOCK_GATE.format(name=name) for name in gates) + "\n" + physical
    path.write_text(text)
    return set(re.findall(r"^module\s+(\w+)", text, re.M))


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
def netlist_of(path, design, work):
    if path.suffix == ".odb":
        netlist = work / f"{design}_from_{path.stem}.v"
        write_netlist(path, netlist)
        return netlist
    if path.name.endswith(".pg.v"):
        raise CheckError(f"{path} carries power pins, give the netlist without them")
    return path


def strip_module(text, name):
    return re.sub(rf"^(\(\*[^\n]*\*\)\s*\n)*module\s+{re.escape(name)}\b.*?^endmodule\s*\n?", "",
                  text, flags=re.S | re.M)


def prepare_netlists(top_path, slice_path, work, defined):
    top_text = top_path.read_text()
    slice_text = slice_path.read_text()
    top_body = module_text(top_text, TOP)
    slice_body = module_text(slice_text, SLICE)

    # A synthesized top can carry the slice as an empty blackbox module.
    notes = []
    if re.search(rf"^module\s+{SLICE}\b", top_text, re.M):
        top_text = strip_module(top_text, SLICE)
        notes.append(f"module {SLICE} of the top netlist dropped")
    others = set(re.findall(r"^module\s+(\w+)", top_text, re.M)) - {TOP}
    others |= set(re.findall(r"^module\s+(\w+)", slice_text, re.M)) - {SLICE}
    if others:
        raise CheckError(f"unexpected modules {', '.join(sorted(others))} in the netlists")

    top_cells = instances_of(top_body)
    slice_cells = instances_of(slice_body)
    slices = [name for cell, name in top_cells if cell == SLICE]
    if len(slices) != SLICES:
        raise CheckError(f"the top instantiates {SLICE} {len(slices)} times, not {SLICES}")
    for text, path in ((top_body, top_path), (slice_body, slice_path)):
        if re.search(r"\.(VDD|VSS)\s*\(", text):
            raise CheckError(f"{path} connects power pins, give the netlist without them")
    missing = sorted({cell for cell, _ in top_cells + slice_cells} - defined - {SLICE})
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")

    top_copy = work / f"{TOP}_netlist.v"
    top_copy.write_text(top_text)
    counts = (len(top_cells) - SLICES, len(slice_cells))
    return top_copy, counts, notes


# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------
def model_figures(cases):
    import bvh_model

    path = cases / f"top_{CASE}.prim.hex"
    beats = []
    for number, line in enumerate(path.read_text().split(), 1):
        if not re.fullmatch(r"[01][0-9a-fA-F]{32}", line):
            raise CheckError(f"{path}:{number}: cannot read {line!r}")
        beats.append((int(line[0], 16), int(line[1:], 16)))
    result = bvh_model.run_stream(beats)
    full = [batch for batch in result.batches if len(batch.primitives) == bvh_model.MAX_COUNT]
    if len(full) != 1:
        raise CheckError(f"{path} holds {len(full)} batches of {bvh_model.MAX_COUNT}, not one")
    return full[0].stalls, full[0].cycles


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def build(name, files, work, jobs, timeout):
    build_dir = work / name
    shutil.rmtree(build_dir, ignore_errors=True)
    build_dir.mkdir(parents=True)
    log = work / f"{name}_build.log"
    command = ["verilator", *VERILATOR_FLAGS, "--Mdir", str(build_dir), "-o", "simulation",
               "-j", str(jobs), *map(str, files)]
    start = time.monotonic()
    status = run_logged(command, log, timeout, f"{name} build")
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("%Error")]
    warnings = {}
    for code in re.findall(r"^%Warning-(\w+)", text, re.M):
        warnings[code] = warnings.get(code, 0) + 1
    unknown = sorted(set(warnings) - KNOWN_WARNINGS)
    binary = build_dir / "simulation"
    if status != 0 or errors or unknown or not binary.exists():
        detail = "\n".join(errors[:20]) or f"warnings {', '.join(unknown)}" or f"exit {status}"
        raise CheckError(f"{name} build failed, log {log}:\n{detail}")
    summary = ", ".join(f"{code} {count}" for code, count in sorted(warnings.items()))
    print(f"{name}: built in {time.monotonic() - start:.0f} s"
          + (f", warnings {summary}" if summary else ""))
    return binary


def simulate(name, binary, run_dir, work, timeout):
    log = work / f"{name}_run.log"
    start = time.monotonic()
    status = run_logged([str(binary), f"+test={CASE}"], log, timeout, f"{name} simulation",
                        cwd=run_dir)
    text = log.read_text(errors="replace")
    lines = text.splitlines()
    passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
    print(f"{name}: bench {'passed' if passed else 'failed'} in {time.monotonic() - start:.0f} s"
          + ("" if passed else f" (exit {status}), log {log}"))
    if not passed:
        shown = [line for line in lines if line.startswith(("MISMATCH", "watchdog", "%"))]
        for line in shown[:30]:
            print(f"    {line}")

    figures = {}
    for key, pattern in (("batch_cycles", r"^FIGURE batch_cycles (\d+)$"),
                         ("largest_stall", r"^FIGURE scatter_stall_cycles (\d+)$"),
                         ("model_estimate", r"^model estimate (\d+) cycles$")):
        found = re.findall(pattern, text, re.M)
        if len(found) != 1:
            raise CheckError(f"{name}: {key} printed {len(found)} times, log {log}")
        figures[key] = int(found[0])
    stalls = dict((int(s), int(v)) for s, v, _ in
                  re.findall(r"^BUS STALLS(\d) (\d+) after (\d+) reads$", text, re.M))
    if sorted(stalls) != list(range(SLICES)):
        raise CheckError(f"{name}: STALLS reads found for slices {sorted(stalls)}, log {log}")
    figures["stalls"] = [stalls[s] for s in range(SLICES)]
    figures["passed"] = passed
    return figures


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", type=Path, required=True, help="top netlist or database")
    parser.add_argument("--slice", type=Path, required=True, help="slice netlist or database")
    parser.add_argument("--work", type=Path, required=True, help="build directory")
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases",
                        help="folder of the top_workload case files")
    parser.add_argument("--sources", type=Path, default=ROOT,
                        help="tree holding the design description, RTL, bench and SRAM models")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--build-timeout", type=int, default=1800, help="limit per build in s")
    parser.add_argument("--timeout", type=int, default=600, help="limit per simulation in s")
    args = parser.parse_args()
    start = time.monotonic()

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    absent = [f"the {what} netlist {path}" for what, path in (("top", args.top), ("slice", args.slice))
              if not path.exists()]
    if absent:
        raise CheckError(f"missing {' and '.join(absent)}")
    sources = args.sources.resolve()
    for path in (sources / DESIGN, sources / SRAM_MODELS):
        if not path.exists():
            raise CheckError(f"missing {path}")

    # Case files
    run_dir = work / "run"
    shutil.rmtree(run_dir, ignore_errors=True)
    (run_dir / "tests" / "cases").mkdir(parents=True)
    for kind in CASE_FILES:
        source = args.cases / f"top_{CASE}.{kind}.hex"
        if not source.exists():
            raise CheckError(f"missing {source}")
        shutil.copy(source, run_dir / "tests" / "cases")
    model_stalls, model_cycles = model_figures(args.cases)

    # Models and netlists
    models = work / "cell_models.v"
    defined = write_cell_models(models, work)
    sram_files = sorted((sources / SRAM_MODELS).glob("*.v"))
    for path in sram_files:
        defined |= set(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    top_netlist = netlist_of(args.top, TOP, work)
    slice_netlist = netlist_of(args.slice, SLICE, work)
    top_copy, (top_count, slice_count), notes = prepare_netlists(top_netlist, slice_netlist,
                                                                 work, defined)
    print(f"{TOP}: {top_netlist}, {top_count} cells and {SLICES} slices")
    print(f"{SLICE}: {slice_netlist}, {slice_count} cells")
    for note in notes:
        print(f"note: {note}")

    # Builds
    monitor = work / "stall_monitor.sv"
    monitor.write_text(STALL_MONITOR)
    design = json.loads((sources / DESIGN).read_text())
    bench = [sources / file for file in design["bench"]["files"]]
    rtl = [sources / file for file in design["files"]]
    for path in bench + rtl:
        if not path.exists():
            raise CheckError(f"missing {path}")
    common = [*bench, monitor, *sram_files, models]
    rtl_binary = build("rtl", [*common, *rtl], work, args.jobs, args.build_timeout)
    gate_binary = build("gate", [*common, top_copy, slice_netlist], work, args.jobs,
                        args.build_timeout)

    # Runs
    rtl_figures = simulate("rtl", rtl_binary, run_dir, work, args.timeout)
    gate_figures = simulate("gate", gate_binary, run_dir, work, args.timeout)

    # Comparison
    rows = [("batch cycles", gate_figures["batch_cycles"], rtl_figures["batch_cycles"], None),
            ("largest stall", gate_figures["largest_stall"], rtl_figures["largest_stall"],
             max(model_stalls))]
    for s in range(SLICES):
        rows.append((f"slice {s} stalls", gate_figures["stalls"][s], rtl_figures["stalls"][s],
                     model_stalls[s]))
    failures = (not rtl_figures["passed"]) + (not gate_figures["passed"])
    print(f"{'figure':16s} {'gate':>7s} {'rtl':>7s} {'model':>7s}")
    for label, gate, reference, model in rows:
        wrong = gate != reference or (model is not None and gate != model)
        failures += wrong
        shown = "-" if model is None else str(model)
        print(f"{label:16s} {gate:7d} {reference:7d} {shown:>7s}  {'FAIL' if wrong else 'PASS'}")
    conflict_free = gate_figures["batch_cycles"] - gate_figures["largest_stall"]
    print(f"conflict-free batch time {conflict_free} cycles, model estimate {model_cycles}")
    if gate_figures["model_estimate"] != model_cycles:
        print(f"the case files give a model estimate of {gate_figures['model_estimate']} cycles, "
              f"the model {model_cycles}  FAIL")
        failures += 1

    print(f"gate_workload: {time.monotonic() - start:.0f} s, {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"gate_workload: FAIL: {error}")
        sys.exit(1)
