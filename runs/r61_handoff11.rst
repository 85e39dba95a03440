==========================================
r61: Release 1.1 Hand-Off Views
==========================================

Commit f20dfb9, on the build of r58 and r59: the slice of r58 and the top
of r59, which carries the fabric reset mend. ``make handoff
HANDOFF_THREADS=4`` ran in 8 minutes 22 seconds and wrote every view of
both levels. Its check printed::

    sort_slice: every view present
    bvh_builder: every view present

=====================  ===============  ===============
View                   ``sort_slice``   ``bvh_builder``
=====================  ===============  ===============
GDS                    33.1 MB          138.8 MB
LEF                    66.3 kB          82.3 kB
Final netlist          2.7 MB           6.6 MB
Synthesized netlist    2.9 MB           7.0 MB
Liberty, each corner   0.32 MB          0.44 MB
SPEF, each corner      38.6 MB          106.3 MB
SDC, func and shift    0.21 MB          0.23 MB
=====================  ===============  ===============

The three SPEF files of a level hold one extraction under each corner's
name, since the kit has one set of RC rules, and differ only in their
headers. The views were not read back into a timing run here. The top's
whole run of r59 is SIGNOFF OPEN on the release's clock power goal, so
these views come from the best routed databases, not from signed-off
ones.
