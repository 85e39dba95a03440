=======================================================
r56: Release 1.1 Top, Third ECO Round and Whole Run
=======================================================

Commits a0ec009 and 61ff95c, on r54's build of the top with r55's flat
timing as the reason. ``make build/.../eco/6_final.gds NUM_CORES=8
BVH_BUILDER_THREADS=12`` ran the third round (eco3) from the second
round's database, then the swap stage and the hold-swap step from it.

Third round
-----------

The round ran ``flow/common/eco.tcl`` as the second round does (slew
margin 5%, setup margin 10 ps, every signal net routed again, untouched
clock nets keep their wires), with a hold margin of 3 ps and the slices'
arcs timed early at 0.85 (``flow/bvh_builder/eco_boundary_hold.sdc``). It
took 67 minutes on 12 threads beside r55's whole run, 46 of them in
detailed routing, which ended with 0 violations.

==========================  =======  =======
Session                     Setup    Hold
==========================  =======  =======
third round, before         +4.31    -3.91
third round, after repair   +15.16   +3.29
swap stage, before          +15.76   -3.82
swap stage, after           +15.76   -3.82
hold swap, after            +15.76   +3.20
==========================  =======  =======

Hold repair found 19 endpoints under the margin, the 18 slice output paths
of r55 and the SRAM write-data pin, and inserted 18 hold buffers; 41 nets
were routed again. Routed again, the SRAM pin read -3.82 ps, and the
hold-swap step again swapped its launching register alone. The swap stage
changed no cell: setup kept its 8 ps margin and no port register passed
its port skew limit. The layout fills 53.75% of the core.

The first attempt at the swap stage read the plain constraints, since the
round's written SDC had dropped the derate on the slice instances; it was
stopped and run again with the round's SDC (61ff95c).

Whole run
---------

``make top-signoff NUM_CORES=8 BVH_BUILDER_THREADS=12`` (``signoff run
signoff/bvh_builder.toml -j 8 --record``) took 1 hour 41 minutes beside the
own checks below and r57's CI::

    SIGNOFF OPEN bvh_builder (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    fail clock_register_power_mw: 12.448 (at most 4.92)

As in r55, every check passed but the goal of release 1.1 on the top's
clock network and registers: 6.304 mW of clock network and 6.143 mW of
registers at TT. Setup +15.8 ps at SS, hold +2.8 ps at FF, DRC, LVS and
routing clean, gate-level simulation 24 of 24, mutants 100% and 90%
(control; the two listed survivors), clock slew 40.0 ps at TT, port skew
48.2 ps, IR drop 1.28%, power 136.69 mW. ``runs/signoff.csv`` holds this
run's figures.

Own checks on this database
---------------------------

=====================  =====  ====================================================
Check                  State  Figure
=====================  =====  ====================================================
check-top-routed       PASS   53.75% routed, 10 chains
check-scan-paths-top   PASS
check-top-cones        PASS   10,716 registers, 0 with a changed cone
clock-report-top       read   458.1 ps mean at SS, 77.8 ps skew, 66.7 lead aside;
                              977 chain pairs over 16.3 ps at FF (324 without a
                              port-lead register)
scan-shift-top         PASS   10 chains, 4 loads, 0 bits wrong (41 minutes)
gate-workload          PASS   zero, random and four-state starts: 6,249 cycles,
                              5,617 conflict-free, stalls as the model
flat-timing            FAIL   FF passes in both modes; SS misses hold by 0.2 ps
                              at 1 endpoint and slew by 0.08 ps on 1 pin
slvt-final             PASS   0 SLVT of 2,138,051 instances in 20 netlists
handoff                PASS   every view of both levels
=====================  =====  ====================================================

The flat hold miss at SS runs from the input port ``prim_data[5]`` through
its input buffer into ``u_ingest_deal.store_data[5]``; the SDC counts the
port's input delay from the mean clock arrival, which flat timing measures
over the flat netlists' registers. The slew miss is 320.08 ps against 320
at ``place14879/A``, a buffer on slice 3's ``run_key`` output. Sign-off
times the slices by their views and passes both. Both stay open (row
``top_flat_timing``).

``make top-routed-image`` wrote ``runs/bvh_builder_routed.png`` from this
database; it replaces r54's picture.
