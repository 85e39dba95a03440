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

The picture shows the routed slice on its frozen outline: the four buffer
SRAMs (green) along the north edge with their pin edges facing in pairs,
registers (orange), the standard-cell rows with logic and fill (blue), and
the M5 supply straps (purple).

## Status

The RTL was frozen at commit 8a856b0 (the RTL itself last changed in
00ca3f4). After freeze an RTL change needs a reason from a report, a review
or a failing test. The outlines are frozen from the routed cell areas at 54%
utilization: the slice is a 112.32 um square, and the top is 404.78 by
336.96 um (1.2013:1).

The slice is routed on its frozen outline, with a scripted ECO on the routed
database (r09). Its last sign-off run (every check but `rtl` and `mutants`)
passes all but the clock slew at the typical corner, 106.1 ps against 60 on
24 of 3,423 clock pins. Its last whole run, on the previous ECO, failed hold
at FF by 0.5 ps and was open on the clock slew and on `rtl`, whose Yosys
read of the RTL runs out of memory. The top has its clock tree and global
route on the outline before freeze. Its detailed routing (29 GB, over an
hour) was killed for memory twice by runs beside it, so it has no GDS and
no sign-off run yet. The design is not signed off. Every open item stands
in `signoff/pending`.

The table compares the targets with the measured results. Each figure names
its run record in `runs/` and the commit of the scripts that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Batch time, 2,048 primitives, conflict-free | 6,200 cycles | 5,617 (6,249 less 632 stall cycles) | `bvh_builder_tb` workload, r06, 249251c |
| Same, on the gate-level netlists | 6,200 cycles | 5,617 (6,249 less 632), stalls 610, 610, 628, 632 as in the RTL and the model (top synthesized, slice routed after its ECO) | `make gate-workload`, r09, b6d806b |
| Grouped-key emitter pattern, conflict-free | 6,200 cycles | 6,035 | `bvh_builder_tb` emitter, r06, 249251c |
| Coverage of lines and branches | 90% | slice 100% and 100%, top 99.77% and 99.62% | r11, ab87092 |
| SLVT instances | 0 in every netlist | 0 (synthesized and routed slice, synthesized top) | r09, ab87092 |
| Slice cells | 22,000 planned, 44,000 ceiling | 21,220 logic cells, 27,684 placed with taps and fill | r09, ab87092 |
| Top's own cells | 16,000 planned, 32,000 ceiling | 39,116 synthesized, over the ceiling | r06, 249251c |
| Utilization | 54% | slice 54.11% routed, top 54.96% at global route | r09, r10 |
| Outline | top 1.2:1, slices square | slice 112.32 um square; top frozen at 404.78 by 336.96 um, r10 built at 400.46 by 334.80 um | r09, r10 |
| Monitor keep-out | 30 by 30 um at 0.40 W, 0.55 H, clear of slices | in place, 21.2 um from the nearest slice (placed) | r10 |
| Channels between slices | at most 12 um | 10.26 to 10.37 um | r10 |
| Slice setup, `signoff` at SS | no negative slack | +40.9 ps func, +1,058.6 ps shift, TNS 0 | r09, 0ad6ed7 |
| Slice hold, `signoff` at FF and TT | no negative slack | +3.0 ps at FF, +9.9 ps at TT | r09, 0ad6ed7 |
| Slice clock slew at typical | 60 ps | 106.1 ps, 24 of 3,423 clock pins over | r09, 0ad6ed7 |
| Slice data slew at SS | Liberty's 320 ps | within it | r09, 0ad6ed7 |
| Slice insertion delay and skew | reported | 316.7 ps mean at SS, 86.9 ps skew at the registers | `clock_report.tcl`, r09 |
| Slice static IR drop | 1% | 0.32% at 20.5 mW | r09, 0ad6ed7 |
| Slice DRC, LVS, routing | clean | 0 router markers, LVS clean, DRC 0 judged markers on 36 of 144 windows (the rest unchecked) | r09, 0ad6ed7 |
| Top after the clock tree (flow's estimate) | no negative slack | setup +9.7 ps, hold -65.3 ps | r10 |
| Top routed timing, IR, DRC and LVS | as above, top IR 2% | not run: detailed routing was killed for memory twice | r10 |

The top's own logic is 2.4 times the planned size and over the 32,000-cell
ceiling of the limits. The sign-off size bar (1.5 times the planned 32,000)
still holds, but the node queue, the emitter stack and the merge queues that
the specification sizes hold most of the 10,738 flops, and no change to them
has been made. Hold repair after the top's tree added 10,781 buffers, so its
routed cell area is 2.9 times the plan's estimate.

Open items of the design that no check reports:

- Two top mutants survive in every draw: a clock gate's test enable, which
  only scan mode shows, and an `order_valid` clear in the merge whose
  condition can never be true (a slice sends one record for every cycle of
  `run_ready`, so the queue still holds two records when it is tested).
- The slice's clock slew cannot be fixed by repair on the routed database:
  the leaf clusters have to stay on one side of each SRAM when the tree is
  built. The ECO's repeaters took it from 132 to 106 ps.
- The gate-level workload check starts every flop at zero, because the top
  bench checks `prim_ready` and `node_valid` at the first clock edge, before
  the synchronous reset has acted. A four-state start would read X there.
- Sign-off reads the slice's hold at FF at +3.0 ps. Flat timing of the whole
  design is 4 to 6 ps worse inside a block on this kit, so the top's flat
  run may show hold misses inside the slices.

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
| `make slvt`, `make slvt-final` | SLVT count of the netlists built so far, and of every final netlist |
| `make check-slice-routed`, `make check-top-routed` | floorplan, pin, layer and scan checks of a routed layout |
| `make reset-x-slice`, `make reset-x-top` | four-state Icarus check that no control output is unknown after reset |
| `make scan-shift-slice`, `make scan-shift-top` | shift a pattern through every scan chain of the level's netlist |
| `make flat-timing` | setup and hold of the top with the slices flat, both modes, SS and FF |
| `make clock-report-slice`, `make clock-report-top` | insertion delay and skew at the registers of each level |
| `make gate-workload` | the workload batch on the gate-level netlists against the RTL and the model |

`.ci/run` calls `make ci`.
