===========================
r25: Clean-Checkout CI Run
===========================

``.ci/run`` ran on a clean clone of commit 6e8098c with an empty home folder
and a bare environment (only ``PATH`` set), beside the top's synthesis and
placement of r27. It passed in 12.7 minutes (r24: 12.7 minutes)::

    PASS  bench        17 of 17 items passed, 248 s
    PASS  coverage     3 of 3 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 759 s
    real    12m43.913s
    CI_RC=0

Commit 6e8098c adds the 288 ps input slew limit to every view that the
slice's view script writes, the placed slice's views too, and CI reads
those in the top's early run. It also adds the slices' clock balance to the
top's tree stage, which CI does not run. The commits after it change that
balance script, the documents and the records.
