===========================
r31: Clean-Checkout CI Run
===========================

``.ci/run`` ran on a clean clone of commit dde9b95 with an empty home folder
and a bare environment (only ``PATH`` set), with no other run on the
machine. It passed in 12.7 minutes (r25: 12.7 minutes)::

    PASS  bench        17 of 17 items passed, 244 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 759 s
    real    12m44.635s
    CI_RC=0

Commit dde9b95 leaves the benches, the RTL, the constraints and the flow
as they were at commit 814a42c. It adds the scan-path proofs and the slice
ingest check as own checks of ``make signoff``, which CI does not run. The
commits after it change only the documents and the records.
