# Bittern-BVH

Bittern-BVH is the Hilbert-sort BVH builder of a mobile ray-tracing GPU. It
takes a batch of up to 2,048 primitives on a 128-bit link, gives each
primitive's centroid a 30-bit 3D Hilbert key, radix-sorts the keys in four
hardened sort slices (`sort_slice`), merges the four sorted runs and emits a
binary tree of 256-bit two-child nodes on a 256-bit link. Configuration is
AHB-Lite on the fabric clock, and every one of the 25 SRAMs can be reached from
a JTAG-style test port. The block is implemented on ASAP7 without SLVT cells at
850 MHz (1.176 ns at SS, 0.63 V, 100 C).

![Routed sort slice](runs/sort_slice_routed.png)

The picture shows the routed slice on its frozen outline (r15): the four buffer
SRAMs (green) along the north edge with their pin edges facing in pairs,
registers (orange), the standard-cell rows with logic and fill (blue), and
the M5 supply straps (purple).

## Status

The RTL was frozen at commit 8a856b0. After freeze an RTL change needs a
reason from a report, a review or a failing test. One has been made since:
`slice_key_walk` reads its state tables by constant part-selects, because
the sign-off command's read of the RTL ran out of memory on the old form
(r14). The outlines are frozen from the routed cell areas at 54%
utilization: the slice is a 112.32 um square, and the top is 404.78 by
336.96 um (1.2013:1). The slice's pins are frozen where the top was routed
on them.

Both levels are routed, with GDS, and have had a whole sign-off run (r15,
scripts of commit 0baa3ff). The design is not signed off.

- The slice's run is OPEN on one item: data slew at SS reaches 392.6 ps
  against Liberty's 320 on 4 pins. Setup, hold, clock slew (34.2 ps), IR,
  DRC, LVS, gate-level simulation and both proofs pass.
- The top's run is FAIL. The top was routed on the earlier slice's LEF,
  whose obstruction boxes differ from the final slice's by about 0.1 um at
  two edges, and the LEF check fails on that (its open row was written
  during the run, and `--only levels,macros` afterwards reads it as open). It is open on hold at scan
  inputs (-29.4 ps), shift setup into the falling-edge TDO register, clock
  slew (119.2 ps on 36 pins), data slew (30 pins), VSS drop (3.22% against
  2%), the proofs at the slices' scan inputs and at one register, and the
  slice level. Functional setup (+6.0 ps), gate-level simulation, LVS,
  routing, crossings, structure and power pass.
- A scripted ECO round on the routed top (`make top-eco`) mended hold and
  most clock slew but cost the link inputs 143.6 ps of setup, so sign-off
  reads the routed database before it.

A clean-checkout run of `.ci/run` passed in 11.0 minutes (r16, commit
2c78029). Every open item stands in `signoff/pending`. The table compares the targets
with the measured results. Each figure names its run record in `runs/` and
the commit of the scripts that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Batch time, 2,048 primitives, conflict-free | 6,200 cycles | 5,617 (6,249 less 632 stall cycles) | `bvh_builder_tb` workload, r15, 0baa3ff |
| Same, on the gate-level netlists | 6,200 cycles | 5,617, stalls 610, 610, 628, 632 as in the RTL and the model (routed top and slices) | `make gate-workload`, r15, 2c78029 |
| Grouped-key emitter pattern, conflict-free | 6,200 cycles | 6,035 | `bvh_builder_tb` emitter, r15, 0baa3ff |
| Coverage of lines and branches | 90% | slice 100% and 100%, top 99.76% and 99.62% | r15, 0baa3ff |
| SLVT instances | 0 in every netlist | 0 (synthesized and routed slice, synthesized top) | r09, ab87092 |
| Slice cells | 22,000 planned, 44,000 ceiling | 19,497 logic cells, 25,385 placed with taps and fill | r15, 0baa3ff |
| Top's own cells | 16,000 planned, 32,000 ceiling | 35,900 logic cells, 39,369 synthesized, over the ceiling | r15, 0baa3ff |
| Utilization | 54% | slice 51.70%, under the target since the state-table rewrite shrank it after freeze; top 54.07% | r15, 0baa3ff |
| Outline | top 1.2:1, slices square | slice 112.32 um square, top 404.78 by 336.96 um | r15, 0baa3ff |
| Monitor keep-out | 30 by 30 um at 0.40 W, 0.55 H, clear of slices | in place, 22.2 um from the nearest slice | `make check-top-routed`, r15 |
| Channels between slices | at most 12 um | 10.26 to 10.37 um | `make check-top-routed`, r15 |
| Setup, `signoff` at SS | no negative slack | slice +3.4 ps; top +6.0 ps func, -854.6 ps shift | r15, 0baa3ff |
| Hold, `signoff` | no negative slack | slice +8.2 ps at FF; top -29.4 ps at SS on 3 scan-input paths | r15, 0baa3ff |
| Clock slew at typical | 60 ps | slice 34.2 ps; top 119.2 ps on 36 of 10,738 pins | r15, 0baa3ff |
| Data slew at SS | Liberty's 320 ps | slice 392.6 ps on 4 pins; top 402.2 ps on 30 pins | r15, 0baa3ff |
| Insertion delay and skew (SS) | reported | slice 332.1 ps, skew 93.8 ps; top core registers 545.5 ps mean, skew 123.7 ps, slices' registers 2 to 53 ps earlier | `make clock-report-top`, r15 |
| Static IR drop | slice 1%, top 2% | slice 0.31%; top VSS 3.22%, VDD within | r15, 0baa3ff |
| Power on the workload at TT | reported | top 53.8 mW, of which the macros 44.8 mW (135.7 mW in r13, not traced) | r15, 0baa3ff |
| DRC, LVS, routing | clean | both levels LVS and routing clean; DRC 0 judged markers on the windows run | r15, 0baa3ff |
| Scan shift of the routed netlists | every chain | slice 8 chains, top 10 chains, 0 bits wrong | r09, r15 |

The top's own logic is 2.2 times the planned size and over the 32,000-cell
ceiling of the limits. The sign-off size bar (1.5 times the planned 32,000)
still holds, but the node queue, the emitter stack and the merge queues that
the specification sizes hold most of the 10,738 flops, and no change to them
has been made. Hold repair after the top's tree added 8,874 buffers, mostly
HB4 delay cells on scan inputs.

Open items of the design that no check reports:

- Two top mutants survive in every draw: a clock gate's test enable in one
  read-queue entry of slice 1, which no port shows (the bench's scan run
  now fails when the test enable of every gate is lost), and an
  `order_valid` clear in the merge whose condition can never be true (a
  slice sends one record for every cycle of `run_ready`, so the queue still
  holds two records when it is tested).
- The slice's utilization is 51.7% routed against the 54% target, because
  the state-table rewrite shrank it after its outline was frozen. The
  floorplan check lists it as open.
- The VSS rail of the row under slice 3 has no strap over it for 98 um. The
  grid needs straps there, which means a new floorplan and route.
- Chain 9 starts on the falling-edge TDO register, which the shift budget
  cannot reach in half a cycle. The stitch should end the chain on it.
- Synthesis recodes the ingest unit's state register, and the RTL proof
  then cannot match `link_ready`. Synthesis without FSM recoding needs a new
  top layout.
- The gate-level workload check starts every flop at zero. The top bench now
  judges the outputs in reset from the second edge, so a four-state start
  may now serve, but it has not been tried. Sign-off's own gate-level runs
  start from random and all-ones states and pass.
- Flat timing of the routed design (`make flat-timing`) fails on hold at
  the top's own scan-input, link-input and SRAM-input paths (-41.4 ps at SS
  on 3 endpoints, -23.8 ps at FF on 37) and on the shift path into the TDO
  register. Paths across the slice boundaries keep at least +7.9 ps of
  hold, and functional setup is +3.4 ps.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers, `slice/`, `top/` |
| `model/` | Python reference model and the case generator |
| `tb/` | self-checking benches of both levels, SRAM models |
| `tests/cases/` | bench cases generated by `model/make_cases.py`, and a bad netlist for the SLVT check |
| `constraints/` | SDC of both levels, one file per mode |
| `flow/` | ORFS configurations, floorplan generators, power grids, scan scripts |
| `scripts/` | technology setup, SLVT count, floorplan check, scan shift, reset check, flat timing, clock report, gate-level workload |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions read by `signoff` |
| `runs/` | run table, run records, pictures |

## Tools

The project needs the tools installed on the build machine: OpenROAD-flow-scripts
(in `/opt/orfs/flow`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
OpenROAD, KLayout, Python 3.11, and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed
off.

## Commands

| Command | Does |
|---|---|
| `make ci` | the test command: model self-test, case freshness, `signoff run --only lock,design,bench,mutants,coverage` of both levels, the reset checks, the slice flow through placement with its early run, floorplan check and scan shift, the top's synthesis with its early run, the SLVT count |
| `make signoff` | both levels from RTL to GDS with the slice's ECO, the whole `signoff` run of each level, then the own checks: SLVT count of every final netlist, floorplan checks of both routed layouts, scan shift and reset checks of both levels, flat timing, clock report and the gate-level workload |
| `make slice-place`, `make slice-final`, `make slice-eco`, `make slice-views` | slice to placement, to GDS, the ECO on the routed slice, and the views for the top |
| `make slice-signoff`, `make top-signoff` | the whole `signoff` run of one level, recorded in `runs/signoff.csv` |
| `make top-place`, `make top-final` | top to placement, and to GDS after the routed slice's views |
| `make top-eco` | the ECO round on the routed top: slew, hold and long clock leaves split in two (not read by sign-off, r15) |
| `make slice-freeze-pins` | writes `flow/sort_slice/pin_places.tcl` from the pin placement of an unfrozen slice build |
| `make slvt`, `make slvt-final` | SLVT count of the netlists built so far, and of every final netlist |
| `make check-slice-routed`, `make check-top-routed` | floorplan, pin, layer and scan checks of a routed layout |
| `make reset-x-slice`, `make reset-x-top` | four-state Icarus check that no control output is unknown after reset |
| `make scan-shift-slice`, `make scan-shift-top` | shift a pattern through every scan chain of the level's netlist |
| `make flat-timing` | setup and hold of the top with the slices flat, both modes, SS and FF |
| `make clock-report-slice`, `make clock-report-top` | insertion delay and skew at the registers of each level |
| `make gate-workload` | the workload batch on the gate-level netlists against the RTL and the model |

`.ci/run` calls `make ci`.
