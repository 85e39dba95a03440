==================================================
r62: Release 1.1 Closing Build, First Invocation
==================================================

Commit f20dfb9 was cloned into a new folder whose build folder started
empty, and ``make signoff NUM_CORES=8 BVH_BUILDER_THREADS=12`` ran there
from 01:16. It rebuilt both levels to GDS with every ECO round and ran
both whole sign-off runs. It was stopped during the project's own checks,
before the end of the session, so the same command is to be resumed in the
same checkout.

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

Of the checks that follow the whole runs, these had run when the build was
stopped, and each passed:

- ``slvt-final``: 0 SLVT of 2,138,209 instances in 20 netlists.
- ``check-slice-routed`` and ``check-top-routed``: 0 failed, 53.41% and
  53.75% routed.
- ``scan-shift-slice``: 8 chains, 4 loads of 3,075 captured bits, no bit
  wrong.

``scan-shift-top`` was running and was stopped. The checks after it (the
reset checks, scan paths, ingest, both lockstep runs, root registers, gate
activity, cones, flat timing, clock reports and the gate-level workload)
have not run in this build. On the same netlists, the top's scan shift,
scan paths, cones, clock report, flat timing and the gate-level workload
passed in r59, outside this build.
