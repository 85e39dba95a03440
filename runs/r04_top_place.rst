==============================
r04: Top Placed at 1.176 ns
==============================

The top of commit 95d3f75 (RTL of commit 60462c6) was synthesized, floorplanned
by ``flow/bvh_builder/floorplan.py`` and placed with the four slices as macros
from the slice's placed abstract (r02), at four threads: 70 s of synthesis, 99
s of floorplan and 567 s of placement. Timing was read on the placed database
with the functional SDC, ideal clocks, 5% OCV and 35 ps setup uncertainty.

::

    slow   setup WNS   -327.1 ps   TNS  -666284 ps
    Startpoint: u_emitter.occupied[2]$_SDFFE_PN0P_
    Endpoint:   u_emitter.g_slot[15].stored[57]$_DFF_P_     28 levels

The failing endpoints fall in the groups below (count, worst slack in ps,
startpoint unit to endpoint unit).

=====  =======  ==========================================================
Count  Worst    Group
=====  =======  ==========================================================
2,225  -327.1   emitter to emitter (stack update behind the occupancy flops)
1,131  -227.1   emitter to node output (write steering of three nodes)
5      -130.4   ``node_ready`` to node output
4      -256.7   ``core_rst_n`` port to the slices' reset pins
389    -146.0   ``core_rst_n`` port to core units (merge, registers, ingest)
=====  =======  ==========================================================

The emitter's stack update reads the occupancy flops through three buffer
levels into about 70 loads, then selects the new stack slots behind three
chained unions read through 16:1 muxes. The reset port's 470 ps input
budget leaves too little for a net that reaches every core flop and the
slices' pins, which the slice's 764 ps port budget does not allow. The fixes
go into the RTL: a registered reset tree with a stage before each slice, the
top three stack entries in their own registers with the pop count decided a
stage ahead, registered write steering into the node queue, and a registered
``node_ready`` behind a skid register.

Synthesis gave 39,965 cells (10,456 flops) for the top's own logic, against
16,000 planned. The node queue (3,072 flops), the stack (about 2,100) and the
merge queues (1,312) are most of it.

Other results of this run: ``scripts/check_floorplan.py`` passed all 37 of its
items (utilization 54.39%, aspect 1.2026:1, keep-out 20.6 um from the nearest
slice, channels 10.26 to 10.42 um, every port on its edge, ten chains), and a
scratch global route showed no overflow. An IR estimate made outside the
sign-off command, with 20 mW assumed per slice and the whole M9 grid as the
source, put the slices' supply nodes at 2.7% against the top's 2% share; it
is an estimate only and is taken up with the real power in the first full
pass.
