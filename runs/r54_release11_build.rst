=================================================
r54: Release 1.1 Build from an Empty Build Folder
=================================================

Both levels were built again from an empty build folder on a new machine,
as separate make targets in one checkout: ``make slice-views
NUM_CORES=8`` at commit 8e9a424 (the slice's inputs are unchanged since),
then ``make top-eco NUM_CORES=8 BVH_BUILDER_THREADS=12`` at commit
e2f9078, which holds the fabric reset mend of r52. ``make signoff`` as one
command was not run.

Slice
-----

The slice rebuilt in 1 hour 44 minutes and reproduced r50 exactly. Its
whole run with ``--record`` passed::

    SIGNOFF PASS sort_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=19.157 ... setup_slack_ns=0.046869 hold_slack_ns=0.011427 ... clock_register_power_mw=2.4356

The slice's own checks on this build passed: ``check-slice-routed``,
``check-scan-paths-slice``, ``scan-shift-slice`` (8 chains, 0 bits wrong)
and ``clock-report-slice`` (mean 208.8 ps at SS, skew 47.2 ps with the
port lead aside, 62 chain pairs over 16.3 ps at FF without a port-lead
register). The RTL checks passed at e2f9078: ``reset-x-slice``,
``reset-x-top``, ``reset-race``, ``check-top-root``,
``gate-activity-slice`` (64.0% stopped), ``gate-activity-top`` (50.2%),
``slice-ingest-check``, ``slice-lockstep`` and ``top-lockstep``.

Top
---

The top ran from synthesis to its swap stage in 3 hours 21 minutes on 12
threads. Detailed routing ended with 0 violations, and both ECO rounds
routed clean. The routed layout fills 53.74% of the core (window 53 to
55%), and ``check-top-routed`` passed. Slack as the flow's own sessions
read it, in ps:

==========================  =====  =====
Session                     Setup  Hold
==========================  =====  =====
first round, before repair  -49.5  -24.3
first round, after repair   +16.8  +10.1
second round, before        +1.5   -4.1
second round, after repair  +10.0  +8.8
swap stage, before          +4.3   -3.9
swap stage, after           +15.2  -3.9
==========================  =====  =====

The second round's repair held on its estimates, but routed and extracted
again the layout misses hold by 3.9 ps at the flow's fast corner, as the
first round's did in r20. The swap stage changed 11 cells for setup and
reads the mean insertion of ``core_clk`` at 458.3 ps at SS, with no port
register beyond its port skew limit.

The top's clock report (``make clock-report-top``) reads its own registers
at 458.3 ps of mean insertion (derived figure 442.2 ps, limit 560 ps) and
77.9 ps of skew at SS, 66.8 ps with the port lead aside. ``make
top-routed-image`` wrote ``runs/bvh_builder_routed.png``, which replaces
release 1.0's picture (kept at cfb9d95).

Not run: the top's whole sign-off run (about an hour at 8 jobs), the top's
gate-level, flat-timing, scan-shift and cone checks, and ``make handoff``.
The hold miss is to be repaired first, by a third ECO round or an ECO on
the routed database.
