#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_workload.py : workload batch figures from gate-level simulation
# ---------------------------------------------------------------------------
"""Runs the top bench's workload test on the gate-level netlists from three start states.

Every flop, latch and clock-gate latch starts at zero, at a pseudo-random
value from a given seed, or unknown. In each run the bench must pass, the
batch cycles must equal those of the same bench on the RTL, and each slice's
stall count must equal the reference model's. The unknown start must leave no
output unknown once every reset has been held for its minimum length.
"""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "model"))

from scan_shift_sim import (CheckError, KNOWN_COMPILER_LINES, instances_of,  # noqa: E402
                            module_text, ports_of, write_netlist)
from scan_shift_sim import write_cell_models as write_kit_models  # noqa: E402

TOP = "bvh_builder"
SLICE = "sort_slice"
SLICES = 4
BENCH = "bvh_builder_tb"
CASE = "workload"
CASE_FILES = ["prim", "node", "batch", "info"]
DESIGN = Path("designs") / "bvh_builder.json"
SRAM_MODELS = Path("tb") / "models"
DEFAULT_SEED = 1

# The Verilator runs write line by line, so that a run cut off at its limit
# still shows its mismatches.
LINE_BUFFERED = ["stdbuf", "-oL"]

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

# Data outputs that carry meaning only while their qualifier is high. They
# are judged then and reported otherwise. Every other output is judged at
# every sample.
QUALIFIED_OUTPUTS = {"node_data": "node_valid", "scan_out": "scan_en"}

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------
START_STATE = """\
package start_state;
    // Left without initializers, which could run after those of the cells.
    int registers;
    int ones;
    int words;

    function automatic bit random_start();
        return $test$plusargs("random_start") != 0;
    endfunction

    // stored bit of one register at time zero, inverted for the QN models
    function automatic logic pick(input logic inverted);
        logic value;
        value = random_start() ? 1'($urandom) : 1'b0;
        registers++;
        ones += int'(value);
        return value ^ inverted;
    endfunction
endpackage
"""

SRAM_FILL = """\
    initial
        if (start_state::random_start()) begin
            for (int row = 0; row < {depth}; row++)
                for (int position = 0; position < {width}; position++)
                    mem[row][position] = 1'($urandom);
            for (int position = 0; position < {width}; position++)
                rd_out[position] = 1'($urandom);
            start_state::words += {depth};
        end

"""

# The kit's clock gates carry a state table, which read_liberty leaves out,
# so they get this model. The latch is open while CLK is low.
CLOCK_GATE = """\
module {name} (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;
    reg    enabled = start_state::pick(1'b0);

    always @*
        if (!CLK)
            enabled = ENA | SE;

    assign GCLK = CLK & enabled;
endmodule
"""

# ---------------------------------------------------------------------------
# Monitors
# ---------------------------------------------------------------------------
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
    int          reads  [0:3];

    initial
        for (int s = 0; s < 4; s++)
            reads[s] = 0;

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
"""

STALL_CONNECTIONS = """\
    .clk    ({scope}fab_clk),
    .hsel   ({scope}pin_ahb_hsel),
    .haddr  ({scope}pin_ahb_haddr),
    .htrans ({scope}pin_ahb_htrans),
    .hwrite ({scope}pin_ahb_hwrite),
    .hready ({scope}ahb_hreadyout),
    .hresp  ({scope}ahb_hresp),
    .hrdata ({scope}ahb_hrdata)
"""

# Reported once every initializer and memory fill at time zero has run.
START_REPORT = """\
module start_report;
    initial begin
        #0.1;
        $display("START %0s start: %0d registers, %0d at one, %0d memory words",
                 start_state::random_start() ? "random" : "zero", start_state::registers,
                 start_state::ones, start_state::words);
    end
endmodule
"""

# Icarus has no bind, so the monitors hang off a second root module.
UNKNOWN_MONITOR = """\
module unknown_monitor;
    localparam real RESET_MIN_NS = {reset_min};

    real low_since [0:{last_reset}];
    bit  served    [0:{last_reset}];
    bit  armed   = 1'b0;
    int  samples = 0;
    int  judged  = 0;
    int  count     [0:{last_port}];
    real first_at  [0:{last_port}];
    real open_at   [0:{last_port}];

    initial begin
        for (int r = 0; r <= {last_reset}; r++) begin
            low_since[r] = -1.0;
            served[r]    = 1'b0;
        end
        for (int k = 0; k <= {last_port}; k++) begin
            count[k]    = 0;
            first_at[k] = -1.0;
            open_at[k]  = -1.0;
        end
    end

    // A reset counts from the time its pin fell, which for the power-up
    // resets is time zero.
    task automatic watch_reset(input int r, input logic level);
        if (level === 1'b0 && low_since[r] < 0.0)
            low_since[r] = $realtime;
        if (low_since[r] >= 0.0 && $realtime - low_since[r] >= RESET_MIN_NS)
            served[r] = 1'b1;
        if (level !== 1'b0)
            low_since[r] = -1.0;
    endtask

    initial begin
        #0;
{watch_resets}
    end

{reset_events}

    // true on the first judged sample that finds the output unknown
    function automatic bit judge(input int k, input bit unknown, input bit meant);
        judge = unknown && meant && count[k] == 0;
        if (unknown && meant) begin
            if (count[k] == 0)
                first_at[k] = $realtime;
            count[k]++;
        end else if (unknown) begin
            open_at[k] = $realtime;
        end
    endfunction

    // Sampled mid-cycle of core_clk, away from the edges of the core outputs.
    always @(negedge {scope}core_clk) begin
{watch_resets}
        if (samples == 0)
            $display("UNKNOWN START %0d of %0d output bits", {unknown_bits}, {total_bits});
        samples++;
        if (!armed && {all_served}) begin
            armed = 1'b1;
            $display("UNKNOWN ARMED %0.3f ns", $realtime);
        end
        if (armed) begin
            judged++;
{judge_ports}
        end
    end

    final begin
        $display("UNKNOWN SAMPLES %0d judged %0d", samples, judged);
{report_ports}
    end
endmodule

module {root};
    stall_monitor u_stall_monitor (
{stall_connections}    );

    unknown_monitor u_unknown_monitor ();
endmodule
"""

# Icarus compares a string case item as a vector and reports it as below. It
# then takes the first item, which is the workload in both of the bench's
# selections, so each run must also show the workload case and its figures.
KNOWN_ICARUS_LINES = [
    re.compile(r"^%load/v error: Net arg not a signal\? \w*vvp_fun_signal_string\w*$"),
    re.compile(r"^VVP ERROR: %cmp/u operand width mismatch: lval=0'b, rval=\d+'b[01]+$"),
]

RUN_LINES = [
    re.compile(r"^case top_\w+: \d+ beats, \d+ nodes, \d+ batches, \d+ rejects$"),
    re.compile(r"^model estimate \d+ cycles$"),
    re.compile(r"^FIGURE \w+ \d+$"),
    re.compile(r"^BENCH (PASS|FAIL)$"),
    re.compile(r"^MISMATCH .*$"),
    re.compile(r"^\d+ mismatches$"),
    re.compile(r"^watchdog expired in test \w+$"),
    re.compile(r"^BUS STALLS\d \d+ after \d+ reads$"),
    re.compile(r"^START (zero|random) start: \d+ registers, \d+ at one, \d+ memory words$"),
    re.compile(r"^UNKNOWN .*$"),
    re.compile(r"^- \S+:\d+: Verilog \$finish$"),
    re.compile(r"^- S i m u l a t i o n   R e p o r t: .*$"),
    re.compile(r"^- Verilator: .*$"),
    re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$"),
] + KNOWN_ICARUS_LINES


# ---------------------------------------------------------------------------
# Processes
# ---------------------------------------------------------------------------
# Each command runs in its own process group, so a time-out or a failure
# elsewhere ends it together with its compiler jobs.
RUNNING = set()
RUNNING_LOCK = threading.Lock()
STOPPING = threading.Event()


def run_logged(command, log, timeout, what, cwd=None):
    with open(log, "w") as handle:
        with RUNNING_LOCK:
            if STOPPING.is_set():
                raise CheckError(f"{what}: not started after a failure elsewhere")
            try:
                process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                           cwd=cwd, start_new_session=True)
            except FileNotFoundError as error:
                raise CheckError(f"{what}: {error}") from error
            RUNNING.add(process)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{what}: no result after {timeout} s, log {log}")
        finally:
            with RUNNING_LOCK:
                RUNNING.discard(process)
    return status


def stop_running():
    with RUNNING_LOCK:
        STOPPING.set()
        for process in RUNNING:
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass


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

    # Each flop and latch takes its first value from the start state package,
    # as a stored bit that the QN models hold inverted.
    text = path.read_text()
    states = set(re.findall(r"^\s*reg\s+(\w+)\s*;", text, re.M))
    if states - {"IQ", "IQN"}:
        raise CheckError(f"unexpected cell state {', '.join(sorted(states - {'IQ', 'IQN'}))}")
    text = re.sub(r"^(\s*reg\s+IQN)\s*;", r"\1 = start_state::pick(1'b1);", text, flags=re.M)
    text = re.sub(r"^(\s*reg\s+IQ)\s*;", r"\1 = start_state::pick(1'b0);", text, flags=re.M)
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
    sequential = {name for name, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text,
                                                    re.S | re.M)
                  if "start_state::pick(" in body}
    return set(re.findall(r"^module\s+(\w+)", text, re.M)), sequential


# The memory models get a random fill at time zero when the start is random.
def write_sram_models(sources, work):
    files = sorted((sources / SRAM_MODELS).glob("*.v"))
    if not files:
        raise CheckError(f"no SRAM models in {sources / SRAM_MODELS}")
    folder = work / "sram_models"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir()
    copies = []
    depths = {}
    for path in files:
        text = path.read_text()
        names = re.findall(r"^module\s+(\w+)", text, re.M)
        memory = re.findall(r"^\s*reg\s+\[(\d+):0\]\s+mem\s+\[0:(\d+)\]\s*;", text, re.M)
        output = re.findall(r"^\s*output\s+reg\s+\[(\d+):0\]\s+rd_out\b", text, re.M)
        ends = [match.start() for match in re.finditer(r"^endmodule\b", text, re.M)]
        if len(names) != 1 or len(memory) != 1 or len(ends) != 1 or output != [memory[0][0]]:
            raise CheckError(f"{path}: expected one module with mem and rd_out of one width")
        width, depth = int(memory[0][0]) + 1, int(memory[0][1]) + 1
        fill = SRAM_FILL.format(depth=depth, width=width)
        copy = folder / path.name
        copy.write_text(text[:ends[0]] + fill + text[ends[0]:])
        copies.append(copy)
        depths[names[0]] = depth
    return files, copies, depths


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

    # cell count of the whole block, each slice cell once per instance
    census = {}
    for cell, _ in top_cells:
        if cell != SLICE:
            census[cell] = census.get(cell, 0) + 1
    for cell, _ in slice_cells:
        census[cell] = census.get(cell, 0) + SLICES

    top_copy = work / f"{TOP}_netlist.v"
    top_copy.write_text(top_text)
    counts = (len(top_cells) - SLICES, len(slice_cells))
    return top_copy, counts, notes, census, ports_of(top_body)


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
# Builds with Verilator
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
          + (f", warnings {summary}" if summary else ""), flush=True)
    return binary


# ---------------------------------------------------------------------------
# Icarus build
# ---------------------------------------------------------------------------
# Icarus has no iff on an event control. The one such wait in the bench is
# rewritten as a loop with the same meaning.
def icarus_bench(source, work):
    text = source.read_text()
    text, rewritten = re.subn(r"@\((posedge|negedge)\s+(\w+)\s+iff\s+([^;]*)\);",
                              r"do @(\1 \2); while (!(\3));", text)
    if re.search(r"\biff\b", text):
        raise CheckError(f"{source}: an iff form that the Icarus copy cannot rewrite")
    copy = work / f"icarus_{source.name}"
    copy.write_text(text)
    if rewritten:
        print(f"note: {rewritten} iff wait of {source.name} rewritten for Icarus")
    return copy


def unknown_monitor(ports, resets, reset_min, root):
    scope = f"{BENCH}."
    for port, qualifier in QUALIFIED_OUTPUTS.items():
        if port not in ports or qualifier not in ports:
            raise CheckError(f"the top has no {port} or no {qualifier} to qualify it")
    for reset in resets:
        if ports.get(reset, ("",))[0] != "input":
            raise CheckError(f"the top has no reset input {reset}")
    outputs = sorted(name for name, (direction, _) in ports.items() if direction == "output")
    if not outputs or any(direction == "inout" for direction, _ in ports.values()):
        raise CheckError("the top has no outputs or has inout ports")
    pin = {name: f"{scope}dut.{name}" for name in ports}
    watch = "\n".join(f"        watch_reset({r}, {pin[reset]});" for r, reset in enumerate(resets))
    events = "\n".join(f"    always @({pin[reset]})\n        watch_reset({r}, {pin[reset]});"
                       for r, reset in enumerate(resets))
    served = " && ".join(f"served[{r}]" for r in range(len(resets)))
    judges = []
    reports = []
    for k, name in enumerate(outputs):
        qualifier = QUALIFIED_OUTPUTS.get(name)
        meant = f"{pin[qualifier]} !== 1'b0" if qualifier else "1'b1"
        judges.append(f"            if (judge({k}, $isunknown({pin[name]}), {meant}))\n"
                      f"                $display(\"UNKNOWN FIRST {name} at %0.3f ns\", $realtime);")
        reports.append(f"        if (count[{k}] > 0)\n"
                       f"            $display(\"UNKNOWN PORT {name} %0d samples from %0.3f ns\","
                       f" count[{k}], first_at[{k}]);")
        if qualifier:
            reports.append(f"        if (open_at[{k}] >= 0.0)\n"
                           f"            $display(\"UNKNOWN OPEN {name} while {qualifier} low,"
                           f" last at %0.3f ns\", open_at[{k}]);")
    unknown_bits = " + ".join(f"$countbits({pin[name]}, 1'bx, 1'bz)" for name in outputs)
    total_bits = sum(ports[name][1] for name in outputs)
    text = UNKNOWN_MONITOR.format(
        reset_min=f"{reset_min:.3f}", last_reset=len(resets) - 1, last_port=len(outputs) - 1,
        scope=scope, watch_resets=watch, reset_events=events, unknown_bits=unknown_bits,
        total_bits=total_bits, all_served=served, judge_ports="\n".join(judges),
        report_ports="\n".join(reports),
        root=root, stall_connections=STALL_CONNECTIONS.format(scope=scope))
    return "`timescale 1ns/1ps\n" + STALL_MONITOR + "\n" + text, outputs


def icarus_build(files, roots, work, timeout):
    image = work / "unknown.vvp"
    image.unlink(missing_ok=True)
    log = work / "unknown_build.log"
    command = ["iverilog", "-g2012", "-o", str(image), *[f"-s{root}" for root in roots],
               *map(str, files)]
    start = time.monotonic()
    status = run_logged(command, log, timeout, "unknown build")
    lines = log.read_text(errors="replace").splitlines()
    odd = [line for line in lines if not any(p.match(line) for p in KNOWN_COMPILER_LINES)]
    if status != 0 or odd or not image.exists():
        detail = "\n".join(odd[:20]) or f"exit {status}"
        raise CheckError(f"unknown build failed, log {log}:\n{detail}")
    print(f"unknown: built in {time.monotonic() - start:.0f} s, "
          f"{len(lines)} known compiler lines", flush=True)
    return image


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
def notable(lines):
    return [line for line in lines
            if line.startswith(("MISMATCH", "watchdog", "%", "VVP", "START", "UNKNOWN"))
            and not any(p.match(line) for p in KNOWN_ICARUS_LINES)]


def simulate(name, command, run_dir, work, timeout):
    log = work / f"{name}_run.log"
    start = time.monotonic()
    try:
        status = run_logged(command, log, timeout, f"{name} simulation", cwd=run_dir)
    except CheckError as error:
        partial = notable(log.read_text(errors="replace").splitlines()) if log.exists() else []
        raise CheckError("\n    ".join([str(error), *partial[:20]])) from error
    text = log.read_text(errors="replace")
    lines = text.splitlines()
    passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
    seconds = time.monotonic() - start
    shown = [line for line in notable(lines) if not line.startswith(("START", "UNKNOWN"))]

    odd = [line for line in lines if line and not any(p.match(line) for p in RUN_LINES)]
    if odd:
        raise CheckError(f"{name}: unparsed lines in {log}:\n" + "\n".join(odd[:20]))
    cases = re.findall(r"^case top_(\w+):", text, re.M)
    if cases != [CASE]:
        raise CheckError(f"{name}: ran the cases {cases}, not {CASE}, log {log}")

    figures = {"passed": passed, "seconds": seconds, "shown": shown, "log": log,
               "status": status}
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
    figures["start"] = re.findall(
        r"^START (zero|random) start: (\d+) registers, (\d+) at one, (\d+) memory words$",
        text, re.M)
    figures["unknown"] = [line for line in lines if line.startswith("UNKNOWN ")]
    return figures


def report_run(name, figures):
    verdict = "passed" if figures["passed"] else "failed"
    print(f"{name}: bench {verdict} in {figures['seconds']:.0f} s"
          + ("" if figures["passed"] else f" (exit {figures['status']}), log {figures['log']}"))
    if not figures["passed"]:
        for line in figures["shown"][:30]:
            print(f"    {line}")


# The start report must show every register and memory word of the netlists
# taking part, with about half of them at one after a random start.
def judge_start(name, figures, kind, registers, words):
    found = figures["start"]
    if len(found) != 1 or found[0][0] != kind:
        raise CheckError(f"{name}: expected one {kind} start report, found {found}")
    _, counted, ones, filled = (found[0][0], *map(int, found[0][1:]))
    print(f"{name}: {kind} start, {counted} registers, {ones} at one, {filled} memory words")
    expected_ones = (0, 0) if kind == "zero" else (counted * 2 // 5, counted * 3 // 5)
    expected_words = 0 if kind == "zero" else words
    wrong = (counted != registers or not expected_ones[0] <= ones <= expected_ones[1]
             or filled != expected_words)
    if wrong:
        print(f"    expected {registers} registers, {expected_ones[0]} to {expected_ones[1]} "
              f"at one and {expected_words} memory words  FAIL")
    return int(wrong)


def judge_unknown(name, figures, outputs):
    lines = figures["unknown"]
    start = [re.fullmatch(r"UNKNOWN START (\d+) of (\d+) output bits", line) for line in lines]
    start = [match for match in start if match]
    armed = [re.fullmatch(r"UNKNOWN ARMED ([\d.]+) ns", line) for line in lines]
    armed = [match for match in armed if match]
    samples = [re.fullmatch(r"UNKNOWN SAMPLES (\d+) judged (\d+)", line) for line in lines]
    samples = [match for match in samples if match]
    ports = [re.fullmatch(r"UNKNOWN PORT (\w+) (\d+) samples from ([\d.]+) ns", line)
             for line in lines]
    ports = [match for match in ports if match]
    opened = [re.fullmatch(r"UNKNOWN OPEN (\w+) while (\w+) low, last at ([\d.]+) ns", line)
              for line in lines]
    opened = [match for match in opened if match]
    first = [line for line in lines if re.fullmatch(r"UNKNOWN FIRST \w+ at [\d.]+ ns", line)]
    if len(start) + len(armed) + len(samples) + len(ports) + len(opened) + len(first) != len(lines):
        raise CheckError(f"{name}: unparsed monitor lines, log {figures['log']}")
    if len(start) != 1 or len(samples) != 1:
        raise CheckError(f"{name}: the unknown-output monitor did not report, log {figures['log']}")

    failures = 0
    unknown_bits, total_bits = map(int, start[0].groups())
    print(f"{name}: {unknown_bits} of {total_bits} output bits unknown at the first sample")
    if unknown_bits == 0:
        print(f"{name}: the unknown start did not reach the outputs  FAIL")
        failures += 1
    if len(armed) != 1:
        print(f"{name}: the resets were never held for their minimum length together  FAIL")
        return failures + 1
    judged = int(samples[0].group(2))
    print(f"{name}: {len(outputs)} outputs judged from {float(armed[0].group(1)):.1f} ns "
          f"in {judged} samples")
    if judged == 0:
        print(f"{name}: no sample after the resets  FAIL")
        failures += 1
    for match in ports:
        print(f"{name}: {match.group(1)} unknown in {match.group(2)} samples "
              f"from {float(match.group(3)):.1f} ns  FAIL")
        failures += 1
    for match in opened:
        print(f"{name}: {match.group(1)} unknown while {match.group(2)} low, "
              f"last at {float(match.group(3)):.1f} ns")
    return failures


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
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED,
                        help="seed of the random start")
    parser.add_argument("--jobs", type=int, default=4, help="processes at a time")
    parser.add_argument("--build-timeout", type=int, default=1800, help="limit per build in s")
    parser.add_argument("--timeout", type=int, default=300, help="limit per Verilator run in s")
    parser.add_argument("--unknown-timeout", type=int, default=900,
                        help="limit of the Icarus run from the unknown start in s")
    args = parser.parse_args()
    start = time.monotonic()
    if not 0 < args.seed < 2 ** 31:
        raise CheckError(f"seed {args.seed}: Verilator takes 1 to {2 ** 31 - 1}")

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
    package = work / "start_state.sv"
    package.write_text("`timescale 1ns/1ps\n" + START_STATE)
    models = work / "cell_models.v"
    defined, sequential = write_cell_models(models, work)
    sram_files, sram_copies, sram_depths = write_sram_models(sources, work)
    defined |= set(sram_depths)
    top_netlist = netlist_of(args.top, TOP, work)
    slice_netlist = netlist_of(args.slice, SLICE, work)
    top_copy, (top_count, slice_count), notes, census, ports = prepare_netlists(
        top_netlist, slice_netlist, work, defined)
    registers = sum(count for cell, count in census.items() if cell in sequential)
    words = sum(count * sram_depths[cell] for cell, count in census.items() if cell in sram_depths)
    print(f"{TOP}: {top_netlist}, {top_count} cells and {SLICES} slices")
    print(f"{SLICE}: {slice_netlist}, {slice_count} cells")
    print(f"block: {registers} flops and latches, {words} memory words")
    for note in notes:
        print(f"note: {note}")

    # Bench and monitors
    design = json.loads((sources / DESIGN).read_text())
    bench = [sources / file for file in design["bench"]["files"]]
    rtl = [sources / file for file in design["files"]]
    for path in bench + rtl:
        if not path.exists():
            raise CheckError(f"missing {path}")
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
    reset_min = re.findall(r"^\s*localparam\s+real\s+RESET_MIN_NS\s*=\s*([\d.]+)\s*;",
                           "".join(path.read_text() for path in bench), re.M)
    if len(reset_min) != 1:
        raise CheckError("the bench gives no single RESET_MIN_NS")
    reset_min = float(reset_min[0])
    monitor = work / "monitors.sv"
    monitor.write_text(STALL_MONITOR + "\nbind " + BENCH + " stall_monitor u_stall_monitor (\n"
                       + STALL_CONNECTIONS.format(scope="") + ");\n\n" + START_REPORT
                       + f"\nbind {BENCH} start_report u_start_report ();\n")
    root = "gate_monitors"
    icarus_monitor = work / "icarus_monitors.sv"
    text, outputs = unknown_monitor(ports, resets, reset_min, root)
    icarus_monitor.write_text(text)
    icarus_benches = [icarus_bench(path, work) for path in bench]
    kit_models = work / "kit_models.v"
    kit_defined = set(write_kit_models(kit_models))
    missing = sorted(set(census) - kit_defined - set(sram_depths))
    if missing:
        raise CheckError(f"no kit model for {', '.join(missing)}")
    qualified = ", ".join(f"{port} while {qualifier} high"
                          for port, qualifier in QUALIFIED_OUTPUTS.items())
    print(f"unknown start: {len(outputs)} outputs judged once every reset has been low for "
          f"{reset_min:.0f} ns, {qualified}")
    print(f"random start: seed {args.seed}")
    sys.stdout.flush()

    # The Icarus run from the unknown start takes one process throughout, so
    # the Verilator builds and runs share the rest.
    def unknown_run():
        image = icarus_build([*icarus_benches, icarus_monitor, *sram_files,
                              kit_models, top_copy, slice_netlist],
                             [BENCH, root], work, args.build_timeout)
        return simulate("unknown", ["vvp", "-n", str(image), f"+test={CASE}"], run_dir, work,
                        args.unknown_timeout)

    share = max(1, args.jobs - 1)
    common = [package, models, *bench, monitor, *sram_copies]
    with ThreadPoolExecutor(max_workers=1) as icarus, \
            ThreadPoolExecutor(max_workers=share) as verilator:
        futures = {"unknown": icarus.submit(unknown_run)}
        try:
            rtl_binary = build("rtl", [*common, *rtl], work, share, args.build_timeout)
            rtl_future = verilator.submit(simulate, "rtl", [*LINE_BUFFERED, str(rtl_binary),
                                                            f"+test={CASE}"],
                                          run_dir, work, args.timeout)
            gate_binary = build("gate", [*common, top_copy, slice_netlist], work, share,
                                args.build_timeout)
            futures["zero"] = verilator.submit(
                simulate, "zero", [*LINE_BUFFERED, str(gate_binary), f"+test={CASE}"], run_dir,
                work, args.timeout)
            futures["random"] = verilator.submit(
                simulate, "random", [*LINE_BUFFERED, str(gate_binary), f"+test={CASE}",
                                     "+random_start", f"+verilator+seed+{args.seed}"],
                run_dir, work, args.timeout)
            rtl_figures = rtl_future.result()
        except BaseException:
            stop_running()
            raise

    # A run that could not be judged is a failure, and the others still report.
    runs = {}
    failures = 0
    report_run("rtl", rtl_figures)
    failures += not rtl_figures["passed"]
    for name in ("zero", "random", "unknown"):
        try:
            runs[name] = futures[name].result()
        except CheckError as error:
            print(f"{name}: FAIL: {error}")
            failures += 1
            continue
        report_run(name, runs[name])
        failures += not runs[name]["passed"]

    # Start states
    for name in ("zero", "random"):
        if name in runs:
            failures += judge_start(name, runs[name], name, registers, words)
    if "unknown" in runs:
        if runs["unknown"]["start"]:
            raise CheckError("the Icarus run printed a start report")
        failures += judge_unknown("unknown", runs["unknown"], outputs)

    # Comparison
    names = ("zero", "random", "unknown")
    rows = [("batch cycles", "batch_cycles", rtl_figures["batch_cycles"], None),
            ("largest stall", "largest_stall", rtl_figures["largest_stall"], max(model_stalls))]
    for s in range(SLICES):
        rows.append((f"slice {s} stalls", s, rtl_figures["stalls"][s], model_stalls[s]))
    print(f"{'figure':16s} " + " ".join(f"{name:>7s}" for name in names)
          + f" {'rtl':>7s} {'model':>7s}")
    for label, key, reference, model in rows:
        values = [None if name not in runs else
                  runs[name]["stalls"][key] if isinstance(key, int) else runs[name][key]
                  for name in names]
        wrong = any(value != reference or (model is not None and value != model)
                    for value in values)
        failures += wrong
        shown = "-" if model is None else str(model)
        print(f"{label:16s} " + " ".join(f"{'-' if value is None else value:>7}"
                                         for value in values)
              + f" {reference:7d} {shown:>7s}  {'FAIL' if wrong else 'PASS'}")
    for name, figures in runs.items():
        conflict_free = figures["batch_cycles"] - figures["largest_stall"]
        print(f"{name}: conflict-free batch time {conflict_free} cycles, "
              f"model estimate {model_cycles}")
        if figures["model_estimate"] != model_cycles:
            print(f"{name}: the case files give a model estimate of {figures['model_estimate']} "
                  f"cycles, the model {model_cycles}  FAIL")
            failures += 1

    print(f"gate_workload: {time.monotonic() - start:.0f} s, {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        stop_running()
        print(f"gate_workload: FAIL: {error}")
        status = 1
    except BaseException:
        stop_running()
        raise
    sys.exit(status)
