==================================
r60: Clean-Checkout CI
==================================

``.ci/run`` ran on a fresh clone of commit 1d323b0 with an empty HOME and a
bare PATH on the new machine of r58, and passed (``CI_RC=0``) in 17 minutes
26 seconds, with no other run on the machine. The commit holds the third
round's mends of r59 and the records of r58 and r59. The later commit of
this stop changes only this record, the run table and the README.
