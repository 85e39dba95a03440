===============================
r08: Clean-Checkout CI Run
===============================

``.ci/run`` was run on a clean clone of commit 30fcbf2 with an empty home
folder. It passed in 19 minutes 54 seconds (exit 0), with the top's mutant
run beside the slice steps.

=============================================  ============================================
Step                                           Result
=============================================  ============================================
Model self-test, case freshness                pass
``sort_slice`` lock, design, bench, mutants    PARTIAL, no failure (mutants 355 s)
``bvh_builder`` lock, design, bench, mutants   PARTIAL, no failure (bench 86 s, mutants 982 s)
Slice flow through placement, early run        PARTIAL, no failure
Slice floorplan and scan check (placed)        0 failed
Top synthesis, early run                       PARTIAL, no failure
SLVT count                                     0 in every netlist
=============================================  ============================================

The lock check reads N/A in a clone outside the project's own folder, which
has no locked copy beside it. The placed slice of this run, with the soft
blockage over the gap between the SRAM pairs, reads as below with the
placement report.

::

    slow   setup WNS     22.3 ps   TNS        0.0 ps   hold WNS     13.5 ps
    fast   setup WNS    259.5 ps   TNS        0.0 ps   hold WNS    -11.0 ps
    22.3      25      u_quantizer.g_axis[0].offset[1]   u_quantizer.g_axis[0].product_high[23]

The worst paths are still the quantizer's multiply stage, 13 ps closer to
the period than in r02.
