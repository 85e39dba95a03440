# Bittern-BVH

Bittern-BVH is the Hilbert-sort BVH builder of a mobile ray-tracing GPU. It
takes a batch of up to 2,048 primitives on a 128-bit link, gives each
primitive's centroid a 30-bit 3D Hilbert key, radix-sorts the keys in four
hardened sort slices (`sort_slice`), merges the four sorted runs and emits a
binary tree of 256-bit two-child nodes on a 256-bit link. Configuration is
AHB-Lite on the fabric clock, and every one of the 25 SRAMs can be reached from
a JTAG-style test port. The block is implemented on ASAP7 without SLVT cells at
850 MHz (1.176 ns at SS, 0.63 V, 100 C).

![Routed top](runs/bvh_builder_routed.png)

The picture shows the routed top after its ECO stages (r23, commit
fc5e678): the four slices (green) in an L along the north and east edges,
the eight bounds-store SRAMs in the south-west and the node SRAM in the
south-east corner (blue), the monitor keep-out (red), the top's own cells
(dark blue) and the M9 supply straps (grey).

## Status

The RTL was frozen at commit 8a856b0. After freeze an RTL change needs a
reason from a report, a review or a failing test. Two have been made:
`slice_key_walk` reads its state tables by constant part-selects, because
the sign-off command's read of the RTL ran out of memory on the old form
(r14), and the ingest unit holds `prim_ready` low in the first cycle of the
scale setup whatever its divider count held, because the gate-level
workload from a four-state start raised it there after power-up (r18). The
outlines were derived again at freeze from the routed cell areas of r15 at
54% utilization: the slice is a 109.62 um square, and the top is 397.008 by
330.480 um (1.2013:1).

Both levels have a SIGNOFF PASS from the `signoff` command on their
databases after their ECO stages: the slice in r17 (commit 3edac12),
repeated with the same figures in r20 (commit 969d84a), and the top in r23
(commit fc5e678). The design is nevertheless not signed off as a whole, and
release 1.0 is not declared, because:

- The top drives the slices' input pins so that the slices' first cells
  see up to 645.3 ps of slew at SS (168 pins over Liberty's 320 ps) and
  574.1 ps at FF (79 pins), mostly on the test port's memory-access bus.
  The whole run cannot see it, since the slices' Liberty views give their
  input pins no slew limit; a probe (r22) and `make flat-timing` (r23) read
  it. The cure is an input limit in the slice's views and the top rebuilt
  from synthesis.
- `make flat-timing` fails on hold at the link inputs (-7.3 ps at SS,
  -11.8 ps at FF), which the whole run reads met (+1.2 ps at FF): with the
  slices flat, their registers join the mean clock arrival that the port
  budgets count from, and slices 1 and 3 are clocked 80 and 102 ps ahead of
  the top's registers at SS. One path out of slice 2 misses hold by 0.6 ps
  at FF.
- No `make signoff` has run from a clean checkout. Each stage of the
  figures below ran in this build folder from its own inputs; the whole
  chain takes about seven hours here.

The top's ECO stage now has three steps (r20, r22): a first round with
every signal net routed again, a second round that starts from the first
round's extraction (which shows the hold misses that the first round's
placement estimates hid) and routes every net again, and a last step that
swaps cells for their low-threshold twins in place, without moving a cell
or a wire, where setup or slew still misses.

Every open item stands in `signoff/pending`. The table compares the targets
with the measured results; each figure names its run record in `runs/` and
the commit of the scripts that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Batch time, 2,048 primitives, conflict-free | 6,200 cycles | 5,617 (6,249 less 632 stall cycles) | `bvh_builder_tb` workload, r18, d022122; passed again in r23 |
| Grouped-key emitter pattern, conflict-free | 6,200 cycles | 6,035 | `bvh_builder_tb` emitter, r18, d022122; passed again in r23 |
| Coverage of lines and branches | 90% | slice passes; top 99.77% and 99.62% | r20; r18, passed again in r23 |
| SLVT instances | 0 in every netlist | 0 of 1,635,412 instances in the 16 synthesized, routed and ECO netlists of both levels | `make slvt-final`, r23, fc5e678 |
| Slice cells | 22,000 planned, 44,000 (`cells`) | 21,162 synthesized | r20, 969d84a |
| Top's own cells | 40,000 planned; the size check allows 48,000 (1.5 times `cells`) | 39,912 synthesized, 36,290 logic cells | r18, d022122; size check passed again in r23 |
| Die area | slice 11,780 to 12,255 um2; top 129,050 to 133,870 um2 | slice 12,017 um2; top 131,203 um2 | r20; r23 |
| Utilization, routed | 54% within one point | slice 54.47%; top 54.03% | r17; r23 |
| Outline | top 1.2:1, slices square | slice 109.62 um square, top 397.008 by 330.480 um (1.2013:1) | r17; r23 |
| Monitor keep-out | 30 by 30 um at 0.40 W, 0.55 H, clear of slices | in place, 21.936 um from the nearest slice | `check_floorplan.py`, r23 |
| Channels between slices | at most 12 um | 10.044 to 10.260 um | `check_floorplan.py`, r23 |
| Setup at SS | no negative slack | slice +4.7 ps; top +13.5 ps (flat: +13.5 ps) | r20, 969d84a; r23, fc5e678 |
| Hold | no negative slack | slice +13.8 ps at FF; top +17.2 ps at SS and +1.2 ps at FF; flat timing -7.3 ps at SS and -11.8 ps at FF on the link inputs, -0.6 ps at FF out of slice 2 | r20; r23, fc5e678 |
| Clock slew at typical | 60 ps | slice 46.5 ps; top 44.6 ps, from the tree as built | r20; r23 |
| Data slew at SS | Liberty's 320 ps | slice 239.9 ps; top within the limit at every pin that the whole run checks; 645.3 ps at the slices' first cells (168 pins), read flat | r20; r23 |
| Insertion delay and skew (SS) | reported; skew target 16.3 ps between chain neighbours | slice 291.3 ps mean, 56.2 ps skew; top's registers 612.5 ps mean, 178.0 ps skew | `make clock-report-slice`, r17; `make clock-report-top`, r23 |
| Hold buffers after the tree | reported | slice 3,080; top 3,639 (8,874 in r15) | r17; r20 |
| Static IR drop | slice 1%, top 2% | slice 0.33%; top VDD 1.16%, VSS 1.25%, every slice's power read | r20; r23 |
| Power on the workload at TT | reported | slice 20.2 mW; top 134.8 mW with each slice's 20.2 mW read (r15's 53.8 mW read no slice run) | r20; r23 |
| DRC, LVS, routing | clean | slice clean; top clean, 0 router violations | r20; r23 |
| Scan shift and captured-pattern unload | every chain | slice 8 chains, 0 bits wrong; top 10 chains, 0 bits wrong, chain 9's TDO register 4 of 4 | `make scan-shift-slice`, r17; `make scan-shift-top`, r23 |
| Gate-level workload from zero, random and four-state starts | as the RTL and the model | passes on the final netlists | `make gate-workload`, r23 |
| Mutants, all and control | 85% and 70% | slice 93.3% and 100%; top 100% and 95% (one survivor, `order_valid` clear, shown by no port) | r20; r18, mutants passed again in r23 |


Open items that the table does not show:

- The chain reorder of the top's tree stage leaves each `scan_out` port on
  its new last register's output, beside that register's logic loads. The
  ECO stage gives each such port a buffer of its own; the tree stage itself
  is not yet changed.
- The slice's signed-off ECO rounds ran without the barred-cell list and
  without estimates for changed nets, which the top's ECO now uses. They
  are kept as they ran, so that `make` rebuilds the signed-off slice.
- Routing only the nets that an ECO round touched stops at DRT-1231 on
  pins of untouched nets in this top (r20, r22), so each top ECO round
  routes every signal net again, about 55 minutes at 12 threads.
- The hand-off target (`make handoff`) builds every view of both levels
  from the databases after their ECO stages (r23). Release 1.0 is not
  declared, for the reasons above.
- The top's tree clocks slices 1 and 3 80.1 and 101.5 ps ahead of its own
  registers at SS (44.9 and 56.5 ps at FF), and slices 0 and 2 within
  9 ps (`make clock-report-top`, r23). The slices' clock buffers
  (`clkbuf_early_1` to `_4`) hang on one net that slew repair split into a
  chain of repeaters (`wire13545` to `wire13561`), and slices 1 and 3 tap
  it three stages nearer the root than slices 0 and 2 (259.3 and 236.8 ps
  against 349.7 and 335.2 ps at their buffers' outputs, SS). The whole run
  passes with it, but it moves the flat mean arrival (see above); the next
  rebuild of the top is to feed each slice's buffer on a branch of its own.
- The slice's chains keep the order of placement: the reorder was written
  while the slice was in routing, and the slice meets hold without it.
- One top mutant survives, the `order_valid` clear in the merge, which no
  port can show: when a run's queue holds one record at its win, the clear
  changes nothing that the next cycle reads.

A clean-checkout run of `.ci/run` passed in 12.7 minutes (r24, commit
997c465).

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
| `make signoff` | both levels from RTL to GDS with their ECO stages, the whole `signoff` run of the slice and then of the top, then the own checks: SLVT count of every synthesized, routed and ECO netlist, floorplan checks of both routed layouts, scan shift and reset checks of both levels, the top's cone check across its tree stage, flat timing, clock report and the gate-level workload |
| `make slice-place`, `make slice-final`, `make slice-eco`, `make slice-views` | slice to placement, to GDS, the two ECO rounds on the routed slice, and the views for the top (copied only where their content changed) |
| `make slice-signoff`, `make top-signoff` | the whole `signoff` run of one level, recorded in `runs/signoff.csv` |
| `make top-place`, `make top-final` | top to placement, and to GDS after the routed slice's views; a new slice LEF rebuilds the top from its floorplan |
| `make top-eco` | the ECO stages of the routed top: a first round (port buffers, slew, setup by sizing, hold within setup, every signal net routed again, fill in a session of its own), a second round from the first round's extraction, and low-threshold swaps in place |
| `make slice-freeze-pins`, `make slice-rescale-pins` | write `flow/sort_slice/pin_places.tcl` from an unfrozen slice build, or carry the frozen pins to a new outline |
| `make handoff` | the hand-off views of both levels from the databases after their ECO stages (integration notes, Section 12) |
| `make check-top-cones` | every register's input cone of the top before and after its tree stage, which must match |
| `make slice-routed-image`, `make top-routed-image` | the routed pictures in `runs/` |
| `make slvt`, `make slvt-final` | SLVT count of the netlists built so far, and of every final netlist |
| `make check-slice-routed`, `make check-top-routed` | floorplan, pin, layer and scan checks of a routed layout |
| `make reset-x-slice`, `make reset-x-top` | four-state Icarus check that no control output is unknown after reset |
| `make scan-shift-slice`, `make scan-shift-top` | shift a pattern through every scan chain of the level's netlist, and unload four captured patterns whole |
| `make flat-timing` | setup, hold and slew of the top with the slices flat, both modes, SS and FF |
| `make clock-report-slice`, `make clock-report-top` | insertion delay and skew at the registers of each level |
| `make gate-workload` | the workload batch on the gate-level netlists from zero, random and four-state starts, against the RTL and the model |

`.ci/run` calls `make ci`.
