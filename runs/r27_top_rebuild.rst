==================================================================
r27: Top Rebuilt on Slice Views with Input Limits, Slices Balanced
==================================================================

The top was built again from synthesis (scripts of commit 84d50ff, and the
swap stage's port-skew pass of commit 3aa478b) to mend the two causes that r23 left to
flat timing:

- The slices' Liberty views gave their input pins no slew limit, so the
  top drove the slices' first cells with up to 645.3 ps at SS. Every view
  that the slice's view script writes now carries ``max_transition : 288``
  on each input pin and bus (the cells' 320 ps less a tenth for the
  slice's own wire). The new views changed the top's Liberty inputs, so
  the top's flow ran again from synthesis.
- Slices 1 and 3 tapped the root's chain of repeaters three stages
  nearer the root and were clocked 80.1 and 101.5 ps ahead of the top's
  registers at SS. The tree stage now delays each slice pin by clock
  buffers until it reaches the top's mean register arrival less the
  slice's mean insertion delay (291 ps at SS), taking back a stage that
  overshoots by more than it was short.

Flow
----

The tree stage read, with placement estimates::

    early_clock_balance: g_slice[0] at 379.7 ps (SS), target 393.2 ps, 1 stages, now 403.7 ps
    early_clock_balance: g_slice[1] at 281.5 ps (SS), target 393.2 ps, 5 stages, now 394.5 ps
    early_clock_balance: g_slice[2] at 362.1 ps (SS), target 393.2 ps, 1 stages, now 386.1 ps
    early_clock_balance: g_slice[3] at 263.6 ps (SS), target 393.2 ps, 6 stages, now 398.1 ps
    early_clock_balance: 13 clock buffers added
    Inserted 3243 hold buffers.            worst slack max 8.76, min 14.55

Global routing had no overflow (10.5% of the resources), and detailed
routing at 12 threads ended with 0 violations in 51 minutes. The ECO
stages then read:

==========  ===========================================================  ==================
Stage       Repair                                                       Session after (ps)
==========  ===========================================================  ==================
eco1        10 port buffers, 43 slew misses mended by 72 buffers,        setup +32.4,
            145 hold buffers, every signal net routed again (66 min)     hold +10.0
eco2        from eco1's extraction (hold -6.6): 2 hold buffers, every    setup +29.9,
            signal net routed again (59 min)                             hold +9.8
eco         no threshold-voltage swap needed                             setup +30.3,
                                                                         hold +9.4
==========  ===========================================================  ==================

The chain from synthesis to the swapped database took 3 hours 22 minutes
from the tree stage on (restarted there once, see below).

First whole run: port skew
--------------------------

``signoff run signoff/bvh_builder.toml -j 8 --record --out
build/signoff/bvh_builder`` on that database took 48 minutes::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    FAIL  clocks       21 of 22 items passed
          fail port_skew/func/SS/core_clk: 0.060374 ns (at most 0.0588),
          u_ingest_deal.store_data[70]$_DFF_P_/CLK at 0.5701, mean 0.6304; 10 of 396 port registers over
    SIGNOFF FAIL bvh_builder (not signed off): 28 passed; failed: clocks

Every other check passed: setup +30.3 ps at SS, hold +7.0 ps at SS and
+4.4 ps at FF (link inputs), clock slew 40.4 ps at typical, IR drop 1.25%,
134.7 mW, 0 DRC. The ten port registers are link-input registers on
ordinary leaves of the tree, which routing left 60.2 to 60.4 ps ahead of
the mean (630.4 ps, against the 684.2 ps estimate of the tree stage). The
tree stage's lead buffers were not among them.

Fix
---

The swap stage (``eco_swap.tcl``) gained a port-skew pass: each register
with a path from an input port or to an output port that sits more than
the limit less 3 ps ahead of its clock's mean at SS has its clock buffer
swapped for the regular-threshold twin, in place, and the swap is undone if
a register of that buffer is left under 3 ps of hold. A trial session on
eco2's database found 27 port registers beyond 55.8 ps and swapped eight
leaf buffers, each 7.8 to 10.0 ps later. In the first whole run, the
registers of those eight leaves kept at least 11.8 ps of hold at FF.

Second whole run
----------------

The swap stage ran on eco2's database through ``make top-eco`` (the same
eight swaps), and the whole run again took 47 minutes::

    PASS  slack        36 of 36 items passed
    PASS  clocks       22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS bvh_builder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==============  ==============
Figure                 First run       Second run
=====================  ==============  ==============
Setup, SS              +30.3 ps        +30.3 ps
Hold, SS               +7.0 ps         +3.2 ps
Hold, FF               +4.4 ps         +1.6 ps
Port skew, SS          60.4 ps (FAIL)  55.7 ps
Clock slew, TT         40.4 ps         40.4 ps
Clock latency, SS      630.4 ps        630.6 ps
IR drop, VDD and VSS   1.16%, 1.25%    1.16%, 1.25%
Power, TT workload     134.7 mW        134.7 mW
=====================  ==============  ==============

The worst hold path at FF is ``prim_data[104]`` into
``u_ingest_deal.store_data[104]`` (+1.6 ps), a register on an unswapped
leaf: the link-input budgets count from the register nearest the mean, and
the mean moved 0.2 ps. ``runs/signoff.csv`` holds the second run's figures.
No release run (``--release``) of the top was made.

Own checks
----------

Each check ran first on the database before the port-skew swaps with the
first whole run's parasitics, and again, except the cone check, on the
swapped database with the second run's parasitics:

- ``make flat-timing``: PASS in all four sessions both times. Setup +15.0
  ps at SS, hold +13.9 ps (after the swaps +10.0 ps) at SS and +5.3 ps at
  FF, no pin over its slew limit (r23: hold -7.3 and -11.8 ps, 168 pins
  over).
- ``make clock-report-top``: the top's registers at 630.6 ps mean and
  197.1 ps skew at SS after the swaps; the slices' registers 4.8, 11.2,
  11.3 and 26.7 ps after that mean (r23: 80.1 and 101.5 ps ahead for
  slices 1 and 3). At FF 365.0 ps, and the slices 6.0 to 22.4 ps after it.
- ``make slvt-final``: 0 SLVT of 1,636,722 instances in 16 netlists.
- ``make check-top-routed``: 0 failed, 54.03% utilization.
- ``make check-top-cones``: 10,716 registers, 0 cones changed by the tree
  stage (first database only; the swaps leave the tree stage as it was).
- ``make scan-shift-top``: 10 chains, 0 bits wrong, chain 9's TDO register
  read 4 of 4.
- ``make gate-workload``: 6,249 batch cycles, 5,617 conflict-free, from
  zero, random and four-state starts.
- ``make handoff``: every view of both levels present (second database
  only); each input pin of both levels' Liberty views carries the 288 ps
  limit.

Session incident
----------------

The top's first restart was launched while the first run was still in its
tree stage, and both wrote the same folder. Both were stopped, the tree
stage's results were removed, and the flow ran again from the tree stage.
The numbers above are from that run.
