===================================================
r66: Release 1.0.1 Built Again from Empty
===================================================

The machine was new once more and the build folder of r64 was gone, so
release 1.0.1 was built again from an empty build folder, in a checkout of
commit 24eb21f. Its flow inputs are those of f52ce8e; the later commits
change only records, documents and the open-item list.

How the run was made
--------------------

``make signoff NUM_CORES=8 BVH_BUILDER_THREADS=12`` started at 06:27. As
soon as the slice's views were written (09:05), it was stopped and split
in two, so that the top did not wait for the slice's whole run:

- ``make top-eco NUM_CORES=8 BVH_BUILDER_THREADS=14`` built the top from
  synthesis on, with 14 threads for its flow and its ECO rounds;
- ``make slice-signoff NUM_CORES=8`` found every slice stage up to date and
  ran the slice's whole run beside it.

The slice's own checks, its release run and its hand-off views then ran
beside the top's flow, one at a time, each with ``make`` or ``signoff`` in
the same checkout.

==============================  ========  ==========================================
Step                            Ended     Result
==============================  ========  ==========================================
Slice routed (base)             07:37     0 violations, 163,292 um of wire
Slice first ECO round           08:32
Slice second ECO round, views   09:05     2 h 38 min from the start
Slice whole run (``-j 8``)      09:19     SIGNOFF PASS, figures equal to r32
Slice own checks                09:42     all pass; slice-ingest-check on its
                                          second run (below)
Slice release run (``-j 3``)    10:42     SIGNOFF PASS, 60 minutes beside the
                                          top's routing
Slice hand-off views            10:46     every view present
Top synthesis to clock tree     09:45
Top global route                09:52     no overflow, 819,515 um
Top detailed routing, GDS      12:20     0 violations after 4 iterations
==============================  ========  ==========================================

Slice
-----

::

    SIGNOFF PASS sort_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed (3 of 3 items). The run wrote its twelve figures to
``runs/signoff.csv`` and left the file unchanged: setup +4.7 ps at SS, hold
+13.8 ps at FF, 20.213 mW at TT, 165,058 um of wire and 13,206 timed
endpoints, as in r32 and r64. ``make slice-routed-image`` wrote
``runs/sort_slice_routed.png`` again byte for byte.

The release run, ``signoff run signoff/sort_slice.toml --release -j 3
--out build/signoff/sort_slice_release``, passed::

    PASS  drc          3 of 3 items passed, 3544 s
    PASS  mutants      2 of 2 items passed, 3597 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS sort_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff-slice`` wrote the slice's views in 4 minutes, and
``scripts/check_handoff.py`` found every one of them present.

===========================  ==============================================================
Check                        Result
===========================  ==============================================================
``slice-ingest-check``       first run FAIL: its bench's build did not end within the
                             check's 1,200 s limit (Verilator's C++ build took 1,370 s
                             beside the top's clock tree and the slice's whole run); run
                             again on the built bench, 12 tests, 0 violations, PASS
``check-slice-routed``       0 failed, 8 chains of 384 or 385 scan flops
``scan-shift-slice``         8 chains, 4 loads of 3,075 captured bits, PASS
``reset-x-slice``            PASS
``reset-x-top``              PASS
``reset-race``               PASS (48 phases with the reset: 15 completed, 33 dropped,
                             0 failed)
``check-scan-paths-slice``   PASS
``clock-report-slice``       291.3 ps mean insertion, 56.2 ps skew at SS, as r32
===========================  ==============================================================

The ingest check failed on its time limit for the second time in two
builds on this kind of machine (r64 too). The limit was left as it is.

Top
---

Detailed routing on 14 threads ended with 0 violations after four
iterations (21,692, 3,339, 2,620, 114, 0), with 719,516 um of wire and
596,586 vias, the same counts as r64's routing on 12 threads. The flow's
GDS followed at 12:20 and the first ECO round began; it, the second round,
the swap stage, the top's whole run, its own checks, its release run and
``make handoff`` did not run within the session.

CI on this machine
------------------

``.ci/run`` ran on a fresh clone of commit 24eb21f with an empty HOME and a
bare PATH, at a lower priority beside the slice's first ECO round, and
passed (``CI_RC=0``) in 23 minutes 38 seconds. The top's locked bench read
6,249 batch cycles, 632 stall cycles and 6,035 cycles for the emitter
pattern, as in r65.

What this run shows and what it does not
----------------------------------------

- shown: release 1.0's slice rebuilds from an empty folder to SIGNOFF PASS
  and a passing release run with release 1.0's figures, and the top
  routes clean;
- not run: the top's ECO stages, whole run, own checks, release run and
  hand-off, so release 1.0.1 is not signed off.
