==================================
r51: Clean-Checkout CI
==================================

``.ci/run`` ran on a fresh clone of commit 51bacdb with an empty HOME and a
bare PATH, and passed (``CI_RC=0``) in 21 minutes 4 seconds. It built the
slice to placement on the outline derived again at 54%, whose early
sign-off and placed floorplan checks passed, and the sort_slice and
bvh_builder benches passed (11 and 17 items). The later commits of this
stop change records, the README and pending rows only.
