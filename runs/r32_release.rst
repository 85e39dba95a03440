==========================================================
r32: Make Signoff from a Clean Checkout, Release 1.0
==========================================================

The closing run of both levels, in the checkout that r29 started from an
empty build folder. Release 1.0 is commit cfb9d95.

How the run was made
--------------------

r29 cloned commit 814a42c into a fresh folder and ran ``make signoff
NUM_CORES=8 BVH_BUILDER_THREADS=12`` there with an empty build folder. It
rebuilt both levels from RTL to the databases after their ECO stages
(5 hours 21 minutes) and passed the slice's whole run, and was stopped as
the top's whole run began. The same checkout was then brought to commit
cfb9d95, whose changes since 814a42c are the two own checks of r30, the
records and the documents; no flow input, constraint, RTL file, bench or
sign-off configuration changed. ``make signoff NUM_CORES=8
BVH_BUILDER_THREADS=12`` ran again there, from 02:57 to 05:09. ``make``
found every flow stage up to date and rebuilt none, then ran the slice's
whole run, the top's whole run and every own check. The build therefore
comes from an empty folder, but in two invocations of the command, not in
one: an unbroken run takes about seven and a half hours at these thread
counts.

The final netlists and the slice's views in this checkout are byte for
byte those of the build folder that r17, r26, r27 and r28 signed off.

Whole runs
----------

Both whole runs wrote their figures to ``runs/signoff.csv`` with
``--record`` and left the file unchanged::

    SIGNOFF PASS sort_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bvh_builder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's run took 7 minutes and the top's 62 at 8 jobs; the top's drc
check ended last, 3,267 s in. The top's levels check read the slice's whole run of this checkout.

Own checks
----------

Each ran within ``make signoff`` and passed:

=========================  ===============================================================
Check                      Result
=========================  ===============================================================
``slvt-final``             0 SLVT of 1,636,722 instances in 16 netlists
``check-slice-routed``     0 failed
``check-top-routed``       0 failed; 10 chains, chains 0 to 7 with 4 slice hops each
``scan-shift-slice``       8 chains, 4 loads of 3,075 captured bits, PASS
``scan-shift-top``         10 chains, 4 loads of 23,016 captured bits; chain 9's TDO
                           register read 4 of 4 right, PASS
``reset-x-slice``          PASS
``reset-x-top``            PASS
``check-scan-paths-slice`` 58 nets walked, 8 enables traced to ``scan_en``, PASS
``check-scan-paths-top``   60 nets walked, 32 enables traced to ``scan_en``, PASS
``slice-ingest-check``     12 tests, 0 violations, PASS
``check-top-cones``        10,716 registers before and after, 0 with a changed cone
``flat-timing``            setup +15.0 ps at SS; hold +10.0 ps at SS and +5.3 ps at FF;
                           no slew violation; both modes, PASS
``clock-report-slice``     291.3 ps mean, 56.2 ps skew at SS
``clock-report-top``       630.6 ps mean, 197.1 ps skew; the slices' registers 4.8 to
                           26.7 ps after the top's mean at SS
``gate-workload``          6,249 batch cycles from zero, random and four-state starts,
                           equal to the RTL; stalls equal to the model, PASS
=========================  ===============================================================

Release runs and hand-off
-------------------------

In the same checkout, after the whole runs:

- ``signoff run signoff/sort_slice.toml --release -j 3 --out
  build/signoff/sort_slice_release``, 19 minutes, beside the own checks::

      PASS  record       14 of 14 items passed, 0 s
      SIGNOFF PASS sort_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

- ``signoff run signoff/bvh_builder.toml --release -j 8 --out
  build/signoff/bvh_builder_release``, 65 minutes, its first half beside
  the own checks::

      PASS  slack        36 of 36 items passed, 450 s
      PASS  clocks       22 of 22 items passed, 818 s
      PASS  ir           2 of 2 items passed, 2153 s
      PASS  gatesim      24 of 24 items passed, 2622 s
      PASS  mutants      2 of 2 items passed, 3380 s
      PASS  drc          3 of 3 items passed, 3844 s
      PASS  levels       1 of 1 items passed, 0 s
      PASS  goals        4 of 4 items passed, 0 s
      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS bvh_builder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- ``make handoff``, 9 minutes: every view of both levels present (GDS, LEF,
  final and synthesized netlists, Liberty at slow, typical and fast, SPEF
  at SS, TT and FF, SDC for func and shift).

Both release reports state ``release: true``, and both record checks
passed against the rows of ``runs/signoff.csv`` that the whole runs had
just written.

Worst paths
-----------

From the whole runs' timing reports in functional mode:

=============  =======  ===============================================  ===========================================  ========
Level          Check    Start                                            End                                          Slack
=============  =======  ===============================================  ===========================================  ========
sort_slice     setup    input ``cfg_origin[43]``                         ``cfg_origin_q[43]``                         +4.7 ps
sort_slice     hold FF  ``u_read_queue.g_entry[2].entry_q[45]``          ``u_control.pass[1]``                        +13.8 ps
bvh_builder    setup    ``u_emitter.current_level[0]``                   clock gate ``u_node_output.g_slot[10]``      +30.3 ps
bvh_builder    hold FF  input ``prim_data[104]``                         ``u_ingest_deal.store_data[104]``            +1.6 ps
=============  =======  ===============================================  ===========================================  ========

The slice's worst setup path runs from an input port, under its input
budget, into its port register; the top's worst hold path runs from a
link input into its port register.

Figures
-------

==========================  ===========================  =============================
Figure                      ``sort_slice``               ``bvh_builder``
==========================  ===========================  =============================
Setup, SS                   +4.7 ps                      +30.3 ps
Hold, worst corner          +13.8 ps (FF)                +1.6 ps (FF)
Synthesized cells           21,162                       39,912
Die area                    12,017 um2                   131,203 um2
Utilization, routed         54.47%                       54.03%
Power, TT workload          20.21 mW                     134.73 mW
Mutants, all and control    93.3% and 100%               100% and 95%
Bench batch time            -                            6,249 cycles, 632 stall cycles
Emitter pattern             -                            6,035 cycles
==========================  ===========================  =============================

What this run shows and what it does not:

- shown: from an empty build folder, committed files give both levels'
  databases, SIGNOFF PASS at both levels, every own check of ``make
  signoff``, a release run at both levels and every hand-off view;
- not shown: one invocation of ``make signoff`` from start to end; the
  first was stopped at the top's whole run (r29) and the second continued
  from the stages it had built;
- left out by the sign-off command itself, from its notes: flat timing
  (the project's own check stands in), the inside of the slices at the
  top's lvs, the ``scan_out`` ports in the rtl and equiv checks, 1,088 of
  the top's 1,360 drc windows, and exact timing and power at the SRAMs,
  whose views are typical only.
