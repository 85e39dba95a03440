=====================================================
r58: Release 1.1 Rebuilt, Flat Timing Against Views
=====================================================

The build folder was empty on a new machine. At commit 5565a52, ``make
slice-views NUM_CORES=8`` rebuilt the slice in 1 hour, and ``make top-eco
NUM_CORES=8 BVH_BUILDER_THREADS=12`` then routed the top (50 minutes to
its routed base) and ran its first two ECO rounds. The slice's whole run
repeated r54 exactly::

    SIGNOFF PASS sort_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=19.157 ... setup_slack_ns=0.046869 hold_slack_ns=0.011427 ... clock_register_power_mw=2.4356

The top's third round read the same figures before repair as r56 (setup
+4.31 ps), so the databases up to the second round repeat r54.

Probe
-----

r56 left flat timing 0.2 ps short of hold on ``prim_data[5]`` and 0.08 ps
over the slew limit at ``place14879/A`` at SS. On the routed base of this
build, two STA sessions per corner were compared pin by pin: flat timing's
own set-up (both netlists, the slice's sign-off extraction, the top's flow
extraction) and the top with the slices' Liberty views. A third session,
the flow's own with both corners loaded, read the same paths. The scripts
were diagnostic and are not kept.

========================================  ==========  ==========
Figure                                    SS          FF
========================================  ==========  ==========
core_clk mean, top's registers (10,521)   458.1 ps    273.3 ps
core_clk mean, flat (22,865 registers)    449.9 ps    271.2 ps
Core input hold, flat less views          -7.2 ps     -3.2 ps
Core input hold, flat less flow session   -18.2 ps    -11.6 ps
Slice output net slew, flat over views    up to 1.31  up to 1.91
========================================  ==========  ==========

The input budgets count from the register nearest the mean arrival. Flat
timing takes that mean over the slices' registers too, which at SS lies
8.2 ps earlier, and picks the register at one corner. The flow's session
picks one register for both corners, whose arrival at FF is 8.4 ps later
than the single-corner choice, so the ECO rounds saw the core input paths'
hold more than 18 ps better than flat timing does. The hold of the AHB and
TCK inputs read the same in all three sessions.

The slices' views give their outputs a slew that flat timing exceeds by up
to 1.31 times at SS on the top's long nets (``place14879/A``: 250.6 ps
through the view, 318.6 ps flat). At FF the ratio is larger, but the
slews are far under the limit. Ten nets from slice outputs read over
232 ps through the views on the base, where 1.31 times the slew reaches
the limit less 5%.

Fix
---

Commit 34f695d mends both in the third round (r59). A slice output whose
net reads over 230 ps at its loads gets a buffer beside its pin before the
round, and the round's constraints take the core input ports' minimum
input delay 18 ps early.

A first version added the buffers inside ``flow/common/eco.tcl``, which
the slice's ECO rounds also read, and its make began to rebuild the slice.
It was stopped in the slice's first round, the script was restored to
its committed text and date, since the slice's inputs had not changed, and
the buffers moved to a script of the top's own
(``flow/bvh_builder/eco_block_outputs.tcl``). The slice's first-round
report was written again from its filled database, and its layout and
views are those of this build.
