==================================================
r62: Release 1.1 Closing Build from Empty
==================================================

Commit f20dfb9 was cloned into a new folder whose build folder started
empty, and ``make signoff NUM_CORES=8 BVH_BUILDER_THREADS=12`` ran there
from 01:16 to 07:11 as one invocation (5 h 55 min). It rebuilt both levels
to GDS with every ECO round, ran both whole sign-off runs and then every
own check of the target, and exited 0. Note that the target's status does
not fail on SIGNOFF OPEN, since the command exits 0 on that verdict, so the
top's verdict is read from its report.

==============================  ========  ==========
Step                            Ended     Elapsed
==============================  ========  ==========
Slice routed (base)             01:41     25 min
Slice ECO rounds and views      02:13     57 min
Slice whole run (``-j 8``)      02:20     64 min
Top routed (base)               03:10     1 h 54 min
Top first ECO round             03:47     2 h 31 min
Top second ECO round            04:14     2 h 58 min
Top third round and swaps       04:55     3 h 39 min
Top whole run (``-j 8``)        05:56     4 h 40 min
Own checks                      07:11     5 h 55 min
==============================  ========  ==========

Whole runs
----------

::

    SIGNOFF PASS sort_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bvh_builder (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail clock_register_power_mw: 12.449 (at most 4.92)

The lock check is not applicable in this folder, since the locked limits
are compared only where they lie beside the checkout. Every figure that
both runs wrote equals r58's at the slice and r59's at the top, so
``runs/signoff.csv`` came out unchanged. The final netlists and the
slice's slow view are byte for byte those of r58 and r59, at the same
thread counts.

==============================  ==============  ==============
Figure                          ``sort_slice``  ``bvh_builder``
==============================  ==============  ==============
Setup at SS                     +46.9 ps        +12.0 ps
Hold, worst corner              +11.4 ps        +5.5 ps
Power at TT, workload           19.157 mW       136.70 mW
Clock network and registers     2.436 mW        12.449 mW
Timed endpoints                 13,452          48,684
Bench batch time                -               6,249 cycles
==============================  ==============  ==============

Own checks
----------

All 21 own checks of the target ran after the whole runs and passed, none
printing a failure: the SLVT count (0 of 2,138,209 instances in 20
netlists), both routed floorplan checks (53.41% and 53.75%), scan shift at
both levels, the reset checks, scan paths, slice ingest, both lockstep
runs (the top's with 0 mismatches in 1,494,364 core samples), root
registers, gate activity, cones (0 of 10,716 registers changed), flat
timing in both modes at SS and FF, both clock reports and the gate-level
workload from three starts (6,249 cycles, 632 stall cycles).
