=====================================================
r55: Release 1.1 Top, Hold Swap and First Whole Run
=====================================================

Commit 9f42468, on r54's build of the top. ``make
build/.../eco/6_final.gds NUM_CORES=8 BVH_BUILDER_THREADS=8`` ran the
swap stage again and then the new hold-swap step
(``flow/common/eco_hold_swap.tcl``), followed by the final report and the
GDS: 12 minutes 50 seconds.

Hold swap
---------

A timing-only sign-off run on r54's database (``--only timing``) read the
same hold miss as the flow: 1 of 24,058 endpoints at FF, -3.9 ps, in both
modes::

    fail hold/func/FF: -0.003906 ns (at least 0), u_bounds_store.request_data[23]$_DFF_P_/QN
         to u_bounds_store.g_bank[7].u_sram.u_macro/wd_in[23]

The path runs from a low-threshold scan register through one inverter to
the SRAM's write-data pin. The hold-swap step swapped the launching
register alone, ``SDFHx1_ASAP7_75t_L`` to ``SDFHx1_ASAP7_75t_R``:

=====================  =======  =======
Session                Setup    Hold
=====================  =======  =======
hold swap, before      +15.16   -3.91
hold swap, after       +15.16   +5.87
=====================  =======  =======

Whole run
---------

``make top-signoff NUM_CORES=8`` (``signoff run signoff/bvh_builder.toml
-j 8 --record``) took 1 hour 48 minutes, sharing the machine with the own
checks below and from 03:42 with the third round of r56::

    SIGNOFF OPEN bvh_builder (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    fail clock_register_power_mw: 12.449 (at most 4.92)

Every check passed but the goal of release 1.1 on the top's clock network
and registers: 6.306 mW of clock network and 6.144 mW of registers at TT.
Setup +15.2 ps at SS, hold +2.1 ps at FF, DRC, LVS and routing clean,
gate-level simulation 24 of 24, mutants 100% and 90% (control; the two
survivors are the listed ``order_valid`` and ``address_phase`` ones), IR
drop 1.28%, power 136.69 mW.

Own checks on this database
---------------------------

=====================  =====  ====================================================
Check                  State  Figure
=====================  =====  ====================================================
check-top-routed       PASS   53.74% routed, 10 chains
check-scan-paths-top   PASS
check-top-cones        PASS   10,716 registers, 0 with a changed cone
clock-report-top       read   458.3 ps mean at SS, 77.9 ps skew, 66.8 lead aside;
                              980 chain pairs over 16.3 ps at FF (327 without a
                              port-lead register)
scan-shift-top         PASS   10 chains, 4 loads, 0 bits wrong (76 minutes)
gate-workload          PASS   r54's netlists before the swap, from zero, random
                              and four-state starts: 6,249 cycles, 5,617
                              conflict-free, stalls as the model
flat-timing            FAIL   hold -0.8 ps at FF and -0.6 ps at SS, 2 endpoints
=====================  =====  ====================================================

The two flat misses run from slice outputs into top registers with no top
cell between: slice 1's ``run_key[14]`` into
``u_run_merge.arrive_record[1][14]`` (-0.8 ps at FF) and slice 0's
``sts_stalls[13]`` into ``slice_stalls[13]`` (-0.6 ps). The slices'
Liberty views read them at +17.6 and +14.6 ps: at FF the view gives
172.5 ps from the slice's clock pin to ``run_key[14]`` where the flat
netlists give 154.6 ps. No threshold swap reaches these paths, and a
session with the slices' arcs timed early at 0.85 in place of 0.95 read
them at -0.6 and -3.3 ps, with 18 endpoints under 3 ps. r56 repairs them
in a third ECO round with that derate.
