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

The picture shows the routed top after ECO round D (r20): the four slices (green) in an L
along the north and east edges, the eight bounds-store SRAMs in the
south-west and the node SRAM in the south-east corner (blue), the monitor
keep-out (red), the top's own cells (dark blue) and the M9 supply straps
(grey).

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

The slice is signed off: its whole run on the database after its two ECO
rounds gave SIGNOFF PASS (r17, commit 3edac12), and the same run repeated
at commit 969d84a gave the same verdict and figures (r20).

The top is not signed off. It was routed again from its tree stage with the
mended chain reorder (r20, 0 router violations), and its ECO stage has not
yet given a database that was judged whole:

- Rerouting only the nets that the ECO touched stopped at DRT-1231 on
  three more register pins (round A). The stage now routes every signal
  net again along the kept guides, which routed clean twice.
- The whole run on round B's database failed on setup at SS (-62.9 ps,
  `prim_data[66]` to `u_ingest_deal.store_data[66]`, 4 endpoints), on data
  slew (615.1 ps on 39 pins) and on four `scan_out` ports that meet logic
  with no buffer. Hold met at SS (+14.5 ps) and FF (+6.8 ps), and the
  crossings, equiv, LVS, bench, power, grid and clock checks passed. The
  causes lay in the ECO script (barred cells not applied, changed nets
  timed with no wire, and unbuffered chain-end ports after the reorder),
  and each is mended.
- Round C, with those fixes, routed clean and then crashed after filler
  placement, before it wrote its database. The fill now runs in a session
  of its own, and round D routed clean (0 violations), wrote its database
  and passed the routed floorplan check. Its timing and electrical checks
  (`--only parasitics,slack,electrical`) read setup met, hold -10.9 ps at
  SS and -10.2 ps at FF on the link inputs (`prim_data[91]` to
  `u_ingest_deal.store_data[91]`, up to 9 endpoints), and data slew of
  335.7 ps on 2 pins. It has not been run whole.

Every open item stands in `signoff/pending`. The table compares the targets
with the measured results; each figure names its run record in `runs/` and
the commit of the scripts that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Batch time, 2,048 primitives, conflict-free | 6,200 cycles | 5,617 (6,249 less 632 stall cycles) | `bvh_builder_tb` workload, r18, d022122; passed again in r20 |
| Grouped-key emitter pattern, conflict-free | 6,200 cycles | 6,035 | `bvh_builder_tb` emitter, r18, d022122 |
| Coverage of lines and branches | 90% | slice passes; top 99.77% and 99.62% | r20; r18, passed again in r20 |
| SLVT instances | 0 in every netlist | 0 of 846,122 instances in the 9 netlists that existed in r18; not counted on the final top, which has no ECO netlist yet | `make slvt-final`, r18, d022122 |
| Slice cells | 22,000 planned, 44,000 (`cells`) | 21,162 synthesized | r20, 969d84a |
| Top's own cells | 40,000 planned; the size check allows 48,000 (1.5 times `cells`) | 39,912 synthesized, 36,290 logic cells | r18, d022122; size check passed again in r20 |
| Die area | slice 11,780 to 12,255 um2; top 129,050 to 133,870 um2 | slice 12,017 um2; top 131,203 um2 | r20; r18 |
| Utilization, routed | 54% within one point | slice 54.47%; top 54.03% after ECO round B | r17; r20 |
| Outline | top 1.2:1, slices square | slice 109.62 um square, top 397.008 by 330.480 um (1.2013:1) | r17; r20 |
| Monitor keep-out | 30 by 30 um at 0.40 W, 0.55 H, clear of slices | in place, 21.936 um from the nearest slice | `check_floorplan.py`, r20 |
| Channels between slices | at most 12 um | 10.044 to 10.260 um | `check_floorplan.py`, r20 |
| Setup at SS | no negative slack | slice +4.7 ps; top met after ECO round D (-62.9 ps after round B) | r20, 969d84a; r20, 314605e |
| Hold | no negative slack | slice +13.8 ps at FF; top -10.9 ps at SS and -10.2 ps at FF on up to 9 link-input endpoints after ECO round D (+6.8 ps at FF after round B) | r20 |
| Clock slew at typical | 60 ps | slice 46.5 ps; top 38.3 ps, from the tree as built | r20; r18 |
| Data slew at SS | Liberty's 320 ps | slice 239.9 ps; top 335.7 ps on 2 pins after ECO round D (615.1 ps on 39 after round B) | r20 |
| Insertion delay and skew (SS) | reported; skew target 16.3 ps between chain neighbours | slice 291.3 ps mean, 56.2 ps skew; top's port registers 619.6 ps mean, 206.6 ps register skew | `make clock-report-slice`, r17; sign-off, r18 |
| Hold buffers after the tree | reported | slice 3,080; top 3,639 (8,874 in r15) | r17; r20 |
| Static IR drop | slice 1%, top 2% | slice 0.33%; top VDD 1.16%, VSS 1.25%, every slice's power read | r20; r18 |
| Power on the workload at TT | reported | slice 20.2 mW; top 134.8 mW with each slice's 20.2 mW read (r15's 53.8 mW read no slice run) | r20; r18 |
| DRC, LVS, routing | clean | slice clean; top LVS passed and the router left 0 violations after ECO round B, DRC not run on it (clean on r18) | r20; r18 |
| Scan shift and captured-pattern unload | every chain | slice 8 chains, 0 bits wrong; top not run on a final netlist | `make scan-shift-slice`, r17 |
| Gate-level workload from zero, random and four-state starts | as the RTL and the model | not run on a final top; on r15's netlists the zero and random starts pass and the four-state start found the ingest fault | `make gate-workload`, r15 netlists |
| Mutants, all and control | 85% and 70% | slice 93.3% and 100%; top 100% and 95% (one survivor, `order_valid` clear, shown by no port) | r20; r18 |


Open items that the table does not show:

- The top's ECO stage must give a database that the whole run signs off.
  Round D (every signal net rerouted, barred cells applied, changed nets
  estimated, port buffers, fill in its own session) wrote its database at
  the end of this work, and its whole run is the next step.
- The top's own checks (scan shift, flat timing, clock report and the
  gate-level workload) have not run on a final top. They stand in
  `signoff/pending`.
- No `make signoff` has run from a clean checkout with these scripts. The
  slice's figures come from its rebuild in this build folder (r17, run
  whole again in r20), and the top's from builds in the same folder.
- The chain reorder of the top's tree stage leaves each `scan_out` port on
  its new last register's output, beside that register's logic loads. The
  ECO stage gives each such port a buffer of its own; the tree stage itself
  is not yet changed.
- The slice's signed-off ECO rounds ran without the barred-cell list and
  without estimates for changed nets, which the top's ECO now uses. They
  are kept as they ran, so that `make` rebuilds the signed-off slice.
- The hand-off target (`make handoff`) builds the views of both levels; the
  top's were built only from its routed database before the ECO stage, as a
  trial. Release 1.0 is not declared.
- The slice's chains keep the order of placement: the reorder was written
  while the slice was in routing, and the slice meets hold without it.
- One top mutant survives, the `order_valid` clear in the merge, which no
  port can show: when a run's queue holds one record at its win, the clear
  changes nothing that the next cycle reads.

A clean-checkout run of `.ci/run` passed in 13.2 minutes (r21, commit
314605e).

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
| `make top-eco` | the ECO round on the routed top: port buffers, slew, setup by sizing, hold within setup, every signal net routed again, fill in a session of its own |
| `make slice-freeze-pins`, `make slice-rescale-pins` | write `flow/sort_slice/pin_places.tcl` from an unfrozen slice build, or carry the frozen pins to a new outline |
| `make handoff` | the hand-off views of both levels from the databases after their ECO stages (integration notes, Section 12) |
| `make check-top-cones` | every register's input cone of the top before and after its tree stage, which must match |
| `make slice-routed-image`, `make top-routed-image` | the routed pictures in `runs/` |
| `make slvt`, `make slvt-final` | SLVT count of the netlists built so far, and of every final netlist |
| `make check-slice-routed`, `make check-top-routed` | floorplan, pin, layer and scan checks of a routed layout |
| `make reset-x-slice`, `make reset-x-top` | four-state Icarus check that no control output is unknown after reset |
| `make scan-shift-slice`, `make scan-shift-top` | shift a pattern through every scan chain of the level's netlist, and unload four captured patterns whole |
| `make flat-timing` | setup and hold of the top with the slices flat, both modes, SS and FF |
| `make clock-report-slice`, `make clock-report-top` | insertion delay and skew at the registers of each level |
| `make gate-workload` | the workload batch on the gate-level netlists from zero, random and four-state starts, against the RTL and the model |

`.ci/run` calls `make ci`.
