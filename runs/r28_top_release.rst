=================================
r28: Release Run of the Top
=================================

The top's release run, on the database that r27's second whole run signed
off (eco variant after the port-skew swaps), with the slice's release run
of r26 as its level below. Scripts of commit 814a42c; nothing that the run
reads changed since r27.

``signoff run signoff/bvh_builder.toml --release -j 6 --out
build/signoff/bvh_builder_release`` took 68 minutes beside the slice's
flow of r29::

    PASS  slack        36 of 36 items passed, 331 s
    PASS  clocks       22 of 22 items passed, 786 s
    PASS  ir           2 of 2 items passed, 1542 s
    PASS  gatesim      24 of 24 items passed, 2853 s
    PASS  mutants      2 of 2 items passed, 3594 s
    PASS  drc          3 of 3 items passed, 4060 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bvh_builder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its report states ``release: true``. The checks that only a release run
makes took most of the time: the gate-level runs (all twelve bench runs on
the synthesized and the final netlist, each from three random starts and
from all ones) and the mutant draw. The record check finds all 19 figures
equal to the top's rows of ``runs/signoff.csv`` (r27), and the levels check
reads the slice's release report of r26.

==========================  ==============================
Figure                      Release run
==========================  ==============================
Setup, SS                   +30.3 ps
Hold, worst corner          +1.6 ps (FF)
Power, TT workload          134.73 mW, each slice 20.21 mW
Mutants, all and control    100% and 95% (30 of 30, 19 of 20)
DRC                         0 violations
Cells, both levels          114,662
==========================  ==============================

What the run left out or estimated, from its notes:

- drc ran the deck on 272 of the die's 1,360 windows; 138,428 markers in
  18 rules that stock blocks break too are not judged;
- lvs traces the GDS's metal and vias to the cells' pins (the kit has no
  LVS deck), takes the SRAMs as their LEF pins, and does not look inside
  the slices;
- rtl and equiv compare with ``scan_en`` at 0 and leave the ``scan_out``
  ports out;
- slack and power read the slices through their Liberty views, not flat,
  and the SRAMs' typical-only views make their paths and power estimates;
- the multicycle paths at the top's functional constraints need the
  project's own proof or assertion (Specification, Timing Budgets);
- one control mutant survives, the ``order_valid`` clear of the merge
  (``run_merge``), which no port can show.
