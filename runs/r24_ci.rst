===========================
r24: Clean-Checkout CI Run
===========================

``.ci/run`` ran on a clean clone of commit 997c465 with an empty home folder
and a bare environment (only ``PATH`` set), after the top's whole run of r23,
beside two short timing sessions of the top (about 5 GB each).
It passed in 12.7 minutes (r21: 13.2 minutes)::

    SIGNOFF PARTIAL bvh_builder (not signed off): 4 passed; not applicable: lock; not run: ...
    real    12m41.024s
    CI_RC=0

The commits since r21 change the top's ECO stages and their make rules, the
flat-timing script, the open-item list and the records. CI runs none of the
ECO stages or the flat timing, so this run shows that the checkout still
builds and tests as before: the slice flow through placement with its early
run and floorplan check, the scan shift of the placed slice, the top's
synthesis with its early run, the benches, coverage and mutants of both
levels, and the reset checks. The commit after it adds records only.
