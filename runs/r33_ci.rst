===========================
r33: Clean-Checkout CI Run
===========================

``.ci/run`` ran on a clean clone of commit ffd38ca with an empty home folder
and a bare environment (only ``PATH`` set), with no other run on the
machine. It passed in 17.1 minutes (r31: 12.7 minutes)::

    PASS  bench        17 of 17 items passed, 322 s
    PASS  coverage     3 of 3 items passed, 345 s
    PASS  mutants      2 of 2 items passed, 1016 s
    real    17m4.047s
    CI_RC=0

The top's checks ended later than in r31: the bench at 322 s against
244 s, the mutants at 1,016 s against 759 s. The cause was not traced.
Commit ffd38ca changes only the documents, the records and the open-item
list since the release commit cfb9d95.
