==================================================
r64: Release 1.0.1 Build from Empty
==================================================

The machine was new and the build folder empty. Release 1.0.1 is release
1.0's slice beside release 1.0's top with the fabric reset mend in the
register file; its sources are commit f52ce8e, and e86735b changes only
documents and the open-item list.

How the run was made
--------------------

A checkout of cfb9d95 (release 1.0) with an empty build folder ran ``make
slice-views NUM_CORES=8`` from 15:45. Ten minutes in, the checkout was
moved to f52ce8e and later to e86735b. Neither changes a slice input (RTL,
constraints, flow configuration or scripts of the slice), so the slice's
stages are those of release 1.0's sources. At 18:09, as the slice's views
were written, ``make signoff NUM_CORES=8 BVH_BUILDER_THREADS=12`` started in
the same checkout. It found the slice's stages up to date, ran the slice's
whole run and went on to build the top. The build is therefore from an
empty folder, in two invocations, and at the time of this record the
second is still running.

==============================  ========  ==========================================
Step                            Ended     Result
==============================  ========  ==========================================
Slice routed (base)             16:48     beside the CI run of r65
Slice ECO rounds and views      18:09     2 h 24 min from the start
Slice whole run (``-j 8``)      18:20     SIGNOFF PASS, figures equal to r32
Top synthesis and floorplan     18:23
Top placement                   18:33
Top clock tree                  18:50
Top global route                18:56
Top detailed routing            21:00    0 violations after 4 iterations
==============================  ========  ==========================================

Slice
-----

::

    SIGNOFF PASS sort_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed (3 of 3 items), since the locked limits lay beside
the checkout. Every one of the twelve figures that the run recorded equals
release 1.0's record (r32): setup +4.7 ps at SS, hold +13.8 ps at FF, 54.47%
utilization, 20.213 mW at TT, 165,058 um of wire, 13,206 timed endpoints.
The routed slice's picture, ``runs/sort_slice_routed.png``, is written
again by ``make slice-routed-image`` and is byte for byte release 1.0's.

The slice's own checks ran beside the top's build, each with ``make`` in
the same checkout:

===========================  ==============================================================
Check                        Result
===========================  ==============================================================
``check-slice-routed``       0 failed, 54.47%, 8 chains of 384 or 385 scan flops
``scan-shift-slice``         8 chains, 4 loads of 3,075 captured bits, PASS
``reset-x-slice``            PASS
``reset-x-top``              PASS
``reset-race``               PASS (48 phases with the reset: 15 completed, 33 dropped,
                             0 failed)
``check-scan-paths-slice``   PASS
``slice-ingest-check``       first run FAIL: its bench's build did not end within the
                             check's 1,200 s limit (the compile ended 12 s after it, with
                             the top's routing on 12 threads beside it); run again on the
                             built bench, 12 tests, 0 violations, PASS
``clock-report-slice``       291.3 ps mean insertion, 56.2 ps skew at SS, as r32
===========================  ==============================================================

The ingest check's limit was left as it is. ``make signoff`` runs it again
after the whole runs.

Top
---

The top's netlist differs from release 1.0's only in the register file's
request fields and write data, so its layout is a new run of release 1.0's
flow, not a copy of release 1.0's. Detailed routing on 12 threads took
1 h 58 min: 21,692 violations after the first pass, 3,339 after the first
optimization iteration, 114 after the third and 0 after the fourth, with
719,516 um of wire and 596,586 vias. The picture in ``runs/`` is drawn from
this routed database (``flow/bvh_builder/picture.py`` on
``base/6_final.odb``), before the ECO stages. The flow's GDS and the first
ECO round came next; no timing figure of the routed top is recorded here.

What this run shows and what it does not
----------------------------------------

- shown: release 1.0's slice rebuilds from an empty folder on this machine
  to a SIGNOFF PASS with every recorded figure equal to release 1.0's;
- not yet run: the top's ECO stages, its whole run, the own checks of the
  top and the flat timing of ``make signoff``, the release runs and
  ``make handoff``. The checkout keeps every stage built so far, and the
  same command, run again there, goes on from the last one.
