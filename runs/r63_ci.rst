==================================
r63: Clean-Checkout CI
==================================

``.ci/run`` ran on a fresh clone of commit c48024a with an empty HOME and a
bare PATH and passed (``CI_RC=0``) in 18 minutes 4 seconds, beside the
closing build of r62. The commit holds the records of r61 and r62. The
later commit of this stop changes only records, the pending list and the
README.
