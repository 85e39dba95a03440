==============================================
r29: Make Signoff from a Clean Checkout
==============================================

``make signoff NUM_CORES=8 BVH_BUILDER_THREADS=12`` ran in a fresh clone of
commit 814a42c with an empty build folder, from the platform copy on. The
thread counts are those of r27's top. The slice of r17 had been built at 8
threads up to its first ECO round and at 4 in its second.

Stages
------

The table gives the end of each stage on the run's clock, which started at
20:59.

=======================================  =======  ===========================================
Stage                                    Ends     Result against the signed-off build
=======================================  =======  ===========================================
slice synthesis to routed GDS            21:32    equal
slice ECO rounds                         22:11    equal
slice views                              22:12    LEF and the three Liberty views equal
slice whole run                          22:18    SIGNOFF PASS, 12 figures equal to the record
top synthesis, placement, tree           22:34    netlist and databases equal
top detailed routing, 12 threads         23:34    0 violations after the same iterations as r27
top routed GDS                           23:42    equal
top ECO, first round                     00:56    equal
top ECO, second round                    02:10    equal
top swap stage                           02:20    equal, the same eight swaps
top whole run                            -        stopped at its start (below)
=======================================  =======  ===========================================

Equal means that every netlist, DEF, Liberty view and LEF is the same file
byte for byte, and the databases up to global routing too. The later
databases, the extractions and the GDS differ only in the dates that they
carry: each extraction is the same with its ``*DATE`` line left out, and
each GDS with the dates of its library and structure records set to zero.
The flow therefore repeats exactly at these thread counts, and the slice
even at 8 threads where r17 ran its second ECO round at 4.

The slice's whole run in this checkout wrote its figures to
``runs/signoff.csv`` and left the file unchanged. Its lock check was not
applicable, since the clone's parent folder held no locked limits; a
release run in the same checkout, once the locked limits were beside it,
passed the lock check and every other::

    signoff run signoff/sort_slice.toml --release -j 3 --out build/signoff/sort_slice_release
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS sort_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 15 minutes beside the top's routing, and its report states
``release: true``.

The run was stopped at 02:21, as the top's whole run began, to be resumed
later: that run (47 minutes), the own checks and the top's release run
(68 minutes) did not fit in the time left. Every file
that the top's whole run and the own checks read is equal to the one that
r27 signed off and r28 released, but neither has run in this checkout.
The same command, run again in this checkout, starts from the stages
built here and runs both whole runs and the own checks.

What this run shows and what it does not:

- shown: both levels rebuild from committed files in an empty build
  folder, equal to the signed-off databases, in 5 hours 21 minutes to the
  top's swapped database at these thread counts;
- shown: the slice's whole run and release run pass in this checkout;
- not run here: the top's whole run, the own checks of ``make signoff``
  and the top's release run.
