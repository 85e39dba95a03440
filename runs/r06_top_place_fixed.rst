===================================
r06: Top Placed After the RTL Fixes
===================================

The top RTL of commit 249251c was placed as in r04 (slices from their placed
abstract, four threads) in its own work folder, and read with the same
functional SDC, ideal clocks, 5% OCV and 35 ps setup uncertainty.

::

    worst slack max 74.7
    tns max 0.0
    Startpoint: u_emitter.current_level[0]   Endpoint: u_emitter.g_top[2].stored[96]   16 cells

The fixes went into the RTL, one for each group of r04.

=====================================  ==========  ==========  ==================================================
Group                                  r04 (ps)    r06 (ps)    Fix
=====================================  ==========  ==========  ==================================================
Emitter stack update                   -327.1      +74.7       work and top-three registers, deeper entries in
                                                               three banks, levels in a shift register, pairwise
                                                               unions one compare deep
Emitter to node output                 -227.1      +105.6      queue and SRAM counts precomputed for every close
                                                               count, picked late
``node_ready`` to node output          -130.4      +146.3      a skid register, and ``node_ready`` drives only the link
                                                               register's enable and the valid bits
``core_rst_n`` to the slices' pins     -256.7      +312.6      pin registers and a tree of 17 registered copies
``core_rst_n`` to core units           -146.0      +321.5      (same)
Fabric clock, worst path               -           +639.5      unchanged
=====================================  ==========  ==========  ==================================================

``scripts/check_floorplan.py --level top --stage placed`` passed all 37 items on
this database: utilization 54.18%, aspect 1.2013:1, the keep-out 20.6 um from
the nearest slice, channels 10.26 to 10.42 um, and ten chains (1,314 or 1,315
scan flops with four slice hops on chains 0 to 7, 57 on chain 8, 165 on
chain 9).

The bench passed every run on this RTL: 6,249 batch cycles with 632 stall
cycles (5,617 conflict-free) and 6,035 for the grouped pattern, one cycle
more each than r03 from the emitter's work register.

Synthesis gives 39,116 cells (10,738 flops) for the top's own logic, still
2.4 times the plan's 16,000. The node output (3,922 flops), the emitter
(2,834) and the merge (1,682) hold most of the flops, which the specification
sizes. Not checked in this run: the clock tree, whose skew and gated branches
will take part of the 75 ps, and every sign-off item.
