=======================================
r23: Top Whole Run After Its ECO Stages
=======================================

The whole run of the top on its database after the three ECO stages
(``eco1``, ``eco2`` and the threshold-voltage swaps of r22; scripts of
commit fc5e678), then the project's own checks on the same database. The
slice is the one signed off in r17 and run whole again in r20.

Sign-off
--------

``signoff run signoff/bvh_builder.toml -j 8 --record --out
build/signoff/bvh_builder`` took 48 minutes::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS bvh_builder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +13.5 ps at SS, hold +17.2 ps at SS and +1.2 ps at FF
(both modes), clock slew 44.6 ps at typical, clock latency 612.5 ps and
skew 178.0 ps at the registers, port skew 65.8 ps, IR drop 1.16% on VDD and
1.25% on VSS with every slice's power read, 134.8 mW on the workload at TT
(125.7 mW of it in the slices and SRAMs), 0 DRC and 0 router violations,
713,689 um of wire. ``runs/signoff.csv`` holds them.

Worst paths after closure, from the whole runs of both levels (the slice's
is r20's)::

    top, setup, func SS:  u_emitter.current_level[2] to u_emitter.g_top[2].stored[88]
                          arrival 1.6532, required 1.6667 ns, slack +0.0135 ns
    top, hold, func FF:   prim_data[48] to u_ingest_deal.store_data[48]
                          arrival 0.4084, required 0.4071 ns, slack +0.0012 ns
    slice, setup, func SS: cfg_origin[43] to cfg_origin_q[43]
                          arrival 1.4019, required 1.4066 ns, slack +0.0047 ns
    slice, hold, func FF: u_read_queue.g_entry[2].entry_q[45] to u_control.pass[1]
                          arrival 0.2265, required 0.2127 ns, slack +0.0138 ns

Own checks
----------

=======================  ======  ==============================================================
Check                    Result  Figures
=======================  ======  ==============================================================
``check-top-routed``     PASS    54.03% utilization, 10 chains, pins, keep-out, straps
``check-top-cones``      PASS    0 of 10,716 register cones changed across the tree stage
``slvt-final``           PASS    0 SLVT of 1,635,412 instances in 16 netlists
``scan-shift-top``       PASS    10 chains, 0 bits wrong in shift and in 4 captured unloads;
                                 chain 9's falling-edge TDO register read 4 of 4 right
``gate-workload``        PASS    6,249 batch cycles from zero, random and four-state starts
``clock-report-top``     ran     see below
``flat-timing``          FAIL    hold -7.3 ps at SS, -11.8 ps at FF; slew on 168 and 79 pins
``handoff``              PASS    every view of both levels, from the databases above
=======================  ======  ==============================================================

The scan shift and the gate-level workload ran on the ``eco2`` netlist as
well, with the same results; the swaps change no function.

Flat timing (both netlists with the sign-off run's parasitics, one session
a mode and corner) read::

    func SS    setup +13.5    hold  -7.3 (3 endpoints)    slew 168 pins, worst 645.3 ps
    func FF    setup +292.0   hold -11.8 (7 endpoints)    slew  79 pins, worst 574.1 ps
    shift SS   setup +950.7   hold  -7.3 (3 endpoints)    slew 168 pins
    shift FF   setup +1094.4  hold -11.8 (7 endpoints)    slew  79 pins

Its hold misses lie on the link inputs (``prim_data`` to
``u_ingest_deal.store_data``), which the whole run reads met. The port
budgets count from the mean clock arrival at the registers, and with the
slices flat their 12,332 registers join that mean: it comes at 546.9 ps at
SS against the 571.3 ps that the whole run reads from the top's own
registers, and the zero minimum input delay arrives 24 ps earlier. The
clock report shows why: slices 1 and 3 are clocked 80.1 and 101.5 ps ahead
of the top's registers at SS (44.9 and 56.5 ps at FF), and slices 0 and 2
within 9 ps. One path out of slice 2 misses hold by 0.6 ps at FF. The slew
misses are those of ``slice_input_slew`` (r22): the slices' first cells,
such as ``g_slice[0].u_slice/hold7348/A`` at 645.3 ps. Setup passes.

Clock report at SS (FF), mean insertion delay in ps: core_clk 612.5
(357.5) at the top's 10,508 registers with 178.0 ps of skew, 511.1 to
617.4 (301.0 to 360.5) at the four slices' registers, 657.4 (386.1) at the
SRAMs; fab_clk 196.8 (114.3); tck 348.4 (202.0).

A walk back from each slice's clock pin in the same timer (SS) shows why
slices 1 and 3 are early. Each slice is clocked by its own buffer
(``clkbuf_early_1`` to ``_4``), and the four buffers hang on one net that
slew repair split into a chain of repeaters (``wire13545`` to
``wire13561``). Slices 1 and 3 tap that chain three stages nearer the root
than slices 0 and 2; their buffers' outputs arrive at 259.3 and 236.8 ps,
against 349.7 and 335.2 ps for slices 0 and 2.

What was not run
----------------

No ``make signoff`` ran from a clean checkout: each stage ran in this build
folder from its own inputs. The slice's whole run was not repeated after
r20, since nothing of the slice changed.
