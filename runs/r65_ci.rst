==================================
r65: Clean-Checkout CI
==================================

``.ci/run`` ran on a fresh clone of commit f52ce8e (the release 1.0.1
sources) with an empty HOME and a bare PATH and passed (``CI_RC=0``) in
19 minutes 37 seconds, beside the slice build of r64.

The results that this record cites:

- ``make reset-race``: PASS, with the fabric reset 48 phases, 15 writes
  completed, 33 dropped, 0 failed; without it 48 completed.
- The slice's locked bench, coverage (100% lines and branches) and mutants:
  93.3% of all (28 of 30 caught, 3 proved equivalent) and 100% of control.
  The two survivors are those of r26: the ``data_valid`` reset held off in
  ``slice_control`` and the quantizer's batch clock gate on the inverted
  clock.
- The top's locked bench (batch 6,249 cycles with 632 stall cycles,
  emitter pattern 6,035), coverage (99.76% lines, 99.62% branches) and
  mutants: 100% of all (30 of 30 caught, 1 proved equivalent) and 95% of
  control, with the one survivor of every draw, the ``order_valid`` clear
  of the merge.
- Both four-state reset checks, the slice's early run, floorplan check and
  scan shift at placement, the top's early run on its synthesized netlist
  (its exception note names the setup false paths through the slices'
  scan outputs, line 135 of ``constraints/bvh_builder_func.sdc``, which
  ``make check-scan-paths-top`` proves on the routed database), and 0 SLVT
  cells of 83,270 in three netlists.

The lock check had nothing to compare in the clone, as in every earlier
clean-checkout CI run.
