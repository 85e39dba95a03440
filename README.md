# Bittern-BVH

Bittern-BVH is the Hilbert-sort BVH builder of a mobile ray-tracing GPU. It
takes a batch of up to 2,048 primitives on a 128-bit link, gives each
centroid a 30-bit Hilbert key, radix-sorts the keys in four hardened sort
slices (`sort_slice`), merges the four runs and emits a binary tree of
256-bit nodes. Configuration is AHB-Lite, and all 25 SRAMs can be reached
from a JTAG-style test port. The block is built on ASAP7 without SLVT cells
at 850 MHz (1.176 ns at SS, 0.63 V, 100 C).

![Routed top](runs/bvh_builder_routed_r47.png)

Release 1.1's top, routed as a trial (r47): the four slices (green) along
the north and east edges, the SRAMs (blue), the keep-out (red), the top's
cells (dark blue) and the clock trunk on M6 and M7 (magenta) from the south
clock pin to the slices' pins and the register taps (yellow). Release 1.0's
signed-off top is `runs/bvh_builder_routed.png` (r27, r32).

## Releases

| Release | Commit | State |
|---|---|---|
| 1.0 | cfb9d95 (tag `release-1.0`) | signed off at both levels (r32) |
| 1.1 | in progress on `main` | not signed off |

**Release 1.0** is signed off. In a checkout of cfb9d95 whose build folder
started empty, `make signoff NUM_CORES=8 BVH_BUILDER_THREADS=12` gave
SIGNOFF PASS at both levels with every own check passing, the release runs
of both levels passed, and `make handoff` built every view (r29, r32). The
build took two invocations of the command in that checkout. Release 1.0
stays buildable from its tag.

**Release 1.1** lowers the clock power and the insertion delay of both
levels with clock gates that replace load enables and with designed clock
trees (specification, Sections 11.7, 11.8 and 11.10). It changes the RTL after
freeze for that reason alone, with every port cycle for cycle as in release
1.0:

- RTL: 90 clock gates at the top (85 in release 1.0) and 145 in the slice
  (22). Registers that take SRAM read data or an input port, and the SRAM
  clock pins, are on the ungated clock (r35). A slice register that
  release 1.0 held with a multiplexer is gated only where its input equals
  its output with the enable low (r36, r39).
- RTL checks: both locked benches, coverage and the mutant bars pass, and
  the lockstep runs find no port differing from release 1.0 (r35, r39).
- Baseline (r34): clock network and registers take 3.466 mW in the slice
  and 6.554 mW in the top's cells at TT; goals 2.6 and 4.92 mW.
- Slice: on its outline derived again at 54% (108.81 um die; its trial
  on release 1.0's outline filled 52.97%, r48), a development build
  passes its whole sign-off run, SIGNOFF PASS at 09e9cfa (r50): 2.436 mW
  of clock network and registers, 208.8 ps mean insertion, clock slew
  51.4 ps at TT. Skew with the port lead aside is 47.2 ps against 40.
- Top: routed as a trial against an earlier slice (r47), its registers
  read 453.7 ps of mean insertion (derived target 442.2 ps) and 82.0 ps
  of skew. Its clock network and registers take 11.990 mW, since
  registers that take SRAM read data stay on the ungated clock (r35).
- Gate level: from a four-state start twelve nodes stay unknown (r49).

Release 1.1 is not signed off: the top is still to be built on the new
slice, and the closing build to be run. Its open items stand in
`signoff/pending`; `runs/signoff.csv` holds r50's slice figures.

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
Release 1.1 adds the targets below, at SS unless named. None is met on a
closing build yet; r50 is the slice's development build, r47 a trial top.

| Target | Limit | Release 1.0 | Release 1.1 so far |
|---|---|---|---|
| Mean insertion at the registers | slice 230 ps; top 560 ps or the derived figure | 291.3 ps; 630.6 ps | slice 208.8 ps (r50); top 453.7 ps (r47) |
| Skew at the registers | slice 40 ps; top 100 ps | 56.2 ps; 197.1 ps | slice 47.2 ps, lead aside (r50); top 82.0 ps (r47) |
| Clock network and registers, TT workload | slice 2.6 mW; top 4.92 mW | 3.466 mW; 6.554 mW (r34) | slice 2.436 mW (r50); top 11.990 mW (r47) |

## Open items

Every open item is a row of `signoff/pending`, with its figure and cause.
Release 1.0's own rows are kept there. None fails a sign-off check of
release 1.0.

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
A clean-checkout run of `.ci/run` passed in 21.1 minutes (r51, commit 51bacdb).
