======================================
r11: Clean-Checkout CI with Coverage
======================================

``.ci/run`` was run on a clean clone of commit ab87092 with an empty home
folder. It passed in 13 minutes 16 seconds (exit 0). Coverage joined the
sign-off steps of both levels at RTL freeze, and the top's bench has a
twelfth run (``contention``).

=======================================================  ==================================
Step                                                     Result
=======================================================  ==================================
Model self-test, case freshness                          pass
``sort_slice`` lock, design, bench, mutants, coverage    PARTIAL, no failure
``bvh_builder`` lock, design, bench, mutants, coverage   PARTIAL, no failure (mutants 408 s)
Slice flow through placement, early run                  PARTIAL, no failure
Slice floorplan and scan check (placed)                  0 failed, utilization 50.27%
Slice scan shift (placed)                                8 chains, 0 bits wrong
Top synthesis, early run on the placed slice's views     PARTIAL, no failure
SLVT count                                               0 in every netlist
=======================================================  ==================================

Coverage is 100% of lines and branches at the slice, and 99.77% of lines
(1,271 of 1,274) and 99.62% of branches (524 of 526) at the top. Two places
in the top are not reached. The ``default`` of a three-bit state in
``ingest_deal`` that takes only its six named values cannot be reached, and
a condition in ``run_merge`` can never be true, because a slice sends one
record for every cycle of ``run_ready`` five cycles later, so the queue still
holds at least two records whenever the condition is tested. The second is
also the top's surviving mutant 101.

The placed slice's utilization is 50.27% on the frozen outline, just inside
the band of 50 to 55% that the check allows before the clock tree.
