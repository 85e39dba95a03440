# Bittern-BVH

Bittern-BVH is the Hilbert-sort BVH builder of a mobile ray-tracing GPU. It
takes a batch of up to 2,048 primitives on a 128-bit link, gives each
centroid a 30-bit Hilbert key, radix-sorts the keys in four hardened sort
slices (`sort_slice`), merges the four runs and emits a binary tree of
256-bit nodes. Configuration is AHB-Lite, and all 25 SRAMs can be reached
from a JTAG-style test port. The block is built on ASAP7 without SLVT cells
at 850 MHz (1.176 ns at SS, 0.63 V, 100 C).

![Routed top](runs/bvh_builder_routed.png)

Release 1.0.1's top after detailed routing, before its ECO stages (r64,
commit e86735b): the four slices (green) along the north and east edges,
the SRAMs (blue), the keep-out (red), the top's cells (dark blue) and the
M9 supply straps (grey).

## Releases

| Release | Commit | State |
|---|---|---|
| 1.0 | cfb9d95 (tag `release-1.0`) | signed off at both levels (r32); lacks the fabric reset mend |
| 1.0.1 | this tree | release 1.0 with the fabric reset mend; slice SIGNOFF PASS and release run (r66); top in layout, not signed off |
| 1.1 | fcff7a6 | clock gates and designed trees; slice SIGNOFF PASS, top SIGNOFF OPEN on its power goal (r59, r62); deferred |

**Release 1.0.1** is release 1.0 with one repair. A fabric reset that came
within its input budget after a register write's request edge cleared the
write's address, write flag and data while the core could still take them,
so the core could write CTRL with 0 and stop every later batch. The fabric
register file now leaves these fields out of its reset and loads them only
outside it (specification, Section 8.3; design review, R6). `make
reset-race` runs a timed bench of the register file and the core registers
with a fabric reset 400 ps after the request edge at 48 core clock phases:
it passes on this tree and fails in 6 phases on release 1.0's RTL. It runs
in CI and in `make signoff`. The slice, the constraints, the flow and the
sign-off configuration are release 1.0's; the top is laid out again by
release 1.0's flow.

State of release 1.0.1 (run r66, commit 24eb21f, built from an empty
build folder): the slice gives SIGNOFF PASS with every recorded figure
equal to release 1.0's, its release run passes, its own checks pass and
its hand-off views are built. The top is laid out by release 1.0's flow
with 14 threads (`make top-eco NUM_CORES=8 BVH_BUILDER_THREADS=14`):
its detailed routing ended with 0 violations (719,516 um of wire), and
its first ECO round had begun. Its ECO stages, its whole run, the top's own checks, its release
run and `make handoff` have not run, so **release 1.0.1 is not signed
off**. A build of release 1.0.1 from an empty folder takes longer than one
working session on this kind of machine (r64, r66), so its top can finish
only where the build folder is kept between sessions. The last layout
signed off at both levels is release 1.0's (cfb9d95), which lacks the
mend.

**Release 1.0** is signed off: in a checkout of cfb9d95 whose build folder
started empty, `make signoff NUM_CORES=8 BVH_BUILDER_THREADS=12` gave
SIGNOFF PASS at both levels with every own check passing, the release runs
passed, and `make handoff` built every view (r29, r32).

**Release 1.1** (clock gates and designed clock trees) stands at commit
fcff7a6 and is not in this tree. It carries the same mend. Its slice gives
SIGNOFF PASS; its top passes every check of its whole run but its goal on
the clock network and registers (12.449 mW against 4.92 mW at TT), so it
is SIGNOFF OPEN and not signed off (r59, and again from an empty build
folder in one invocation of `make signoff`, r62). Its ECO steps that this
tree no longer builds stay in the tree outside the build and CI and run at
fcff7a6: `flow/bvh_builder/eco_block_outputs.tcl`,
`flow/bvh_builder/eco_boundary_hold.sdc`, `flow/common/eco_hold_swap.tcl`
and `flow/common/eco_clock_skew.tcl`, with the mend as a patch on release
1.0's RTL in `tests/lockstep/release10_fabric_reset.patch`.

## Targets

Release 1.0's figures are from run r32 at cfb9d95. Release 1.0.1's slice
equals them in every recorded figure (r64, r66); its top has no whole run yet.

| Target | Limit | Release 1.0 (r32) | Release 1.0.1 |
|---|---|---|---|
| Batch time, 2,048 primitives | 6,200 cycles | 5,617 conflict-free, RTL and gate level | 5,617 on the RTL (r65) |
| Grouped-key emitter pattern | 6,200 cycles | 6,035 | 6,035 on the RTL (r65) |
| Coverage, lines and branches | 90% | slice 100%, 100%; top 99.77%, 99.62% | slice as 1.0; top 99.76%, 99.62% (r65) |
| Mutants, all and control | 85%, 70% | slice 93.3%, 100%; top 100%, 95% | the same (r65) |
| SLVT instances | 0 | 0 of 1,636,722 in 16 netlists | 0 in the netlists built so far |
| Die area | slice 11,780 to 12,255 um2; top 129,050 to 133,870 um2 | 12,017; 131,203 | slice 12,017; top outline frozen |
| Routed utilization | 54% within one point | slice 54.47%; top 54.03% | slice 54.47%; top before its ECO stages only |
| Setup at SS | no negative slack | slice +4.7 ps; top +30.3 ps; flat +15.0 ps | slice +4.7 ps |
| Hold | no negative slack | slice +13.8 ps FF; top +1.6 ps FF; flat +5.3 ps FF | slice +13.8 ps FF |
| Clock slew at TT | 60 ps | slice 46.5 ps; top 40.4 ps | slice 46.5 ps |
| Port skew | 58.8 ps | slice 41.9 ps; top 55.7 ps | slice 41.9 ps |
| Static IR drop | slice 1%; top 2% | 0.33%; VDD 1.16%, VSS 1.25% | slice 0.33% |
| DRC, LVS, routing | clean | clean at both levels | slice clean |

## Open items

Every open item is a row of `signoff/pending`, with its figure and cause.
Release 1.0.1's main one is its top (`top101_layout`): it has no whole
sign-off run yet. Release 1.0's rows stand for release 1.0.1 too, with the
mutant survivors of the draw of its sources (r65). Release 1.1's rows say
where it stands at fcff7a6. `runs/signoff.csv` holds release 1.0's figures
of r32, which the slice runs of r64 and r66 wrote again unchanged.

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
A clean-checkout run of `.ci/run` on the release 1.0.1 sources passed in
19.6 minutes (r65, commit f52ce8e), and on commit 24eb21f in 23.6 minutes
beside the slice's build (r66).
