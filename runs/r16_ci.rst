===========================
r16: Clean-Checkout CI Run
===========================

``.ci/run`` ran on a clean clone of commit 2c78029 with an empty home
folder and a bare environment (only ``PATH`` set), on an otherwise quiet
machine. It passed in 11.0 minutes.

The run covers the model's self-test, the freshness of the bench cases,
``signoff run --only lock,design,bench,mutants,coverage`` of both levels,
the four-state reset checks, the slice flow through placement with its
early run, its floorplan check (the utilization open under its row) and
scan shift, the top's synthesis with its early run, and the SLVT count (0
of 83,368 instances in 3 netlists).

An earlier clean-clone run of commit babbc09 failed in the floorplan check
of the placed slice (utilization 48.24% against at least 50% before the
tree). That led to the listed misses of the floorplan check in r15.
