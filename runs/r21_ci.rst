===========================
r21: Clean-Checkout CI Run
===========================

``.ci/run`` ran on a clean clone of commit 314605e with an empty home folder
and a bare environment (only ``PATH`` set), beside the top's ECO round D in
its repair and early routing. It passed in 13.2 minutes (r19: 11.2 minutes,
without a run beside it).

The commits since r19 change the ECO script and its make rule, the
open-item list and the records. CI runs none of the ECO stage, so this run
shows that the checkout still builds and tests as before: the slice flow
through placement with its early run and floorplan check, the scan shift
of the placed slice, the top's synthesis with its early run, the benches,
coverage and mutants of both levels, and the reset checks.
