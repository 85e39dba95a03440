==================================
r57: Clean-Checkout CI
==================================

``.ci/run`` ran on a fresh clone of commit 6cb0051 with an empty HOME and a
bare PATH on the Debian 13 machine, and passed (``CI_RC=0``) in 25 minutes
53 seconds, beside the top's whole sign-off run of r56 on eight jobs. The
commit holds the top's hold-swap step, its third ECO round and the records
of r55 and r56; later commits of this stop change only records, the README,
the routed picture and ``runs/signoff.csv``.
