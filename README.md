# Bittern-BVH

Bittern-BVH is the Hilbert-sort BVH builder of a mobile ray-tracing GPU. It
takes a batch of up to 2,048 primitives on a 128-bit link, gives each
centroid a 30-bit Hilbert key, radix-sorts the keys in four hardened sort
slices (`sort_slice`), merges the four runs and emits a binary tree of
256-bit nodes. Configuration is AHB-Lite, and all 25 SRAMs can be reached
from a JTAG-style test port. The block is built on ASAP7 without SLVT cells
at 850 MHz (1.176 ns at SS, 0.63 V, 100 C).

![Routed top](runs/bvh_builder_routed.png)

Release 1.1's top as routed in r59 after its three ECO rounds: the four
slices (green) along the north and east edges, the SRAMs (blue), the
keep-out (red), the top's cells (dark blue) and the clock trunk on M6 and
M7 (magenta) from the south clock pin to the slices' pins and the register
taps (yellow).

## Releases

| Release | Commit | State |
|---|---|---|
| 1.0 | cfb9d95 (tag `release-1.0`) | signed off at both levels (r32) |
| 1.1 | in progress on `main` | slice signed off (r58); top SIGNOFF OPEN on one goal (r59) |

**Release 1.0** is signed off. In a checkout of cfb9d95 whose build folder
started empty, `make signoff NUM_CORES=8 BVH_BUILDER_THREADS=12` gave
SIGNOFF PASS at both levels with every own check passing, the release runs
passed, and `make handoff` built every view (r29, r32). It does not carry
the fabric reset mend below.

**Release 1.1** lowers clock power and insertion delay with clock gates
that replace load enables and with designed clock trees (specification,
Sections 11.7, 11.8 and 11.10), every port cycle for cycle as in release
1.0. Release 1.1 carries the fabric reset mend: the register file holds a
register access's fields through a fabric reset, which `make reset-race`
checks with a timed bench (r52). Its layout is a new run, not an ECO of
release 1.0's.

- RTL checks: both locked benches, coverage and mutant bars, the lockstep
  runs against release 1.0 and the reset checks pass (r52, r53, r54).
- Slice: built from an empty build folder, its whole run gives SIGNOFF
  PASS (r58, same figures as r50 at 09e9cfa and r54): 2.436 mW of clock
  network and registers, 208.8 ps mean insertion, 53.41% routed.
- Top, with the mend (r59, commit 34f695d on r58's build, 53.75% routed):
  the whole run passes every check, setup +12.0 ps at SS and hold +5.5 ps
  at FF, but it is SIGNOFF OPEN, so not signed off: its clock network and
  registers take 12.449 mW at TT against the release's goal of 4.92 mW.
  Flat timing of both netlists, scan shift, scan paths, cones and the
  gate-level workload from zero, random and four-state starts pass.
- Hand-off: `make handoff` writes every view of both levels from r58's
  slice and r59's top (r61).
- Closing build: `make signoff NUM_CORES=8 BVH_BUILDER_THREADS=12` in a
  checkout of f20dfb9 whose build folder started empty rebuilt both levels
  to the same netlists, ran both whole runs with r58's and r59's
  verdicts and figures, and passed every own check, in one invocation of
  5 h 55 min (r62).

## Targets

Figures of release 1.0 are from run r32 at cfb9d95 unless a run is named.
Release 1.1's targets and its best figures so far are in the last rows.

| Target | Limit | Release 1.0 |
|---|---|---|
| Batch time, 2,048 primitives | 6,200 cycles | 5,617 conflict-free, RTL and gate level |
| Grouped-key emitter pattern | 6,200 cycles | 6,035 |
| Coverage, lines and branches | 90% | slice 100%, 100%; top 99.77%, 99.62% |
| SLVT instances | 0 | 0 of 1,636,722 in 16 netlists |
| Die area | slice 11,780 to 12,255 um2; top 129,050 to 133,870 um2 | 12,017; 131,203 |
| Routed utilization | 54% within one point | slice 54.47%; top 54.03% |
| Setup at SS | no negative slack | slice +4.7 ps; top +30.3 ps; flat +15.0 ps |
| Hold | no negative slack | slice +13.8 ps FF; top +1.6 ps FF; flat +5.3 ps FF |
| Clock slew at TT | 60 ps | slice 46.5 ps; top 40.4 ps |
| Port skew | 58.8 ps | slice 41.9 ps; top 55.7 ps |
| Static IR drop | slice 1%; top 2% | 0.33%; VDD 1.16%, VSS 1.25% |
| DRC, LVS, routing | clean | clean at both levels |
| Mutants, all and control | 85%, 70% | slice 93.3%, 100%; top 100%, 95% |
Release 1.1 adds the targets below, at SS unless named: the slice's read
on r58, the top's on r59.

| Target | Limit | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Mean insertion at the registers | slice 230 ps; top 560 ps or the derived figure | 291.3 ps; 630.6 ps | slice 208.8 ps; top 458.2 ps |
| Skew at the registers | slice 40 ps; top 100 ps | 56.2 ps; 197.1 ps | slice 47.2 ps, lead aside; top 77.6 ps |
| Clock network and registers, TT workload | slice 2.6 mW; top 4.92 mW | 3.466 mW; 6.554 mW (r34) | slice 2.436 mW; top 12.449 mW (r59) |

## Open items

Every open item is a row of `signoff/pending`, with its figure and cause.
For release 1.1 the main ones are the top's clock power (12.449 mW against
4.92, since registers that take SRAM read data stay on the ungated clock
as the release requires), the slice's skew (47.2 ps against 40 after four
attempts), the top's insertion against its derived figure (458.2 ps
against 442.2). Release 1.0's own rows
are kept there. `runs/signoff.csv` holds r58's slice figures and r59's
top figures.

## Tools and commands

The project needs OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog
13, KLayout, Python 3.11, and the `signoff` command, which is the
project's sign-off: only its verdict SIGNOFF PASS counts as signed off.

The test command is `make ci`, which `.ci/run` calls. The closing build is
`make signoff NUM_CORES=8 BVH_BUILDER_THREADS=12`. The folders, the other
targets and what each check covers are in `doc/build.rst`, the design in
`doc/specification.rst` and `doc/interface.rst`, and the runs in
`runs/index.rst`.
A clean-checkout run of `.ci/run` passed in 18.1 minutes (r63, commit c48024a).
