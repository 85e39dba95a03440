======================================
r07: Slice Routed and First Sign-off
======================================

Detailed routing of the slice restarted from the ``5_1_grt.odb`` of r05,
with the flow scripts of commit 30fcbf2 and six threads. It was started with
the flow's own ``route`` target, which ``slice-route`` calls, because the
prerequisites of ``slice-route`` run the platform setup and the floorplan
script again. The router now writes a marker report after every iteration
(``DETAILED_ROUTE_ARGS`` in ``flow/sort_slice/config.mk``). Fill, the GDS
and the final report followed, and then the first whole sign-off run.

Detailed routing
----------------

Routing converged in 28 iterations and 34 minutes, with no marker left. The
first three iterations repeat those of r05 exactly. The markers of the first
iteration lay mostly in the lower right of the slice (x = 90 to 100 um, y =
20 to 50 um), as end-of-line and spacing markers on M2 to M4. All but three
were gone by the seventh. From the seventh iteration to the 26th the same
three markers stayed: one wire of ``net2177`` on M4 touched the pin edge of
``u_buffers.g_sram[2]`` at (76.34, 104.74) um, against its obstruction and a
VSS strap. The router cleared it in the 27th and 28th iterations, so the run
was left alone.

::

    violation type: Short
        srcs: net:net2177 inst:u_buffers.g_sram\[2\].u_sram.u_macro
        bbox = (76.3410, 104.7360) - (76.3660, 104.7600) on Layer M4
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 176672 um.
    Total number of vias = 298210.

The markers by iteration are listed below.

=========  ======  =====  =====  ====  ===  ===  ========  ===  ===
Iteration  0       1      2      3     4    5-6  7-26      27   28
=========  ======  =====  =====  ====  ===  ===  ========  ===  ===
Markers    10,857  2,912  2,699  356   33   14   3         1    0
=========  ======  =====  =====  ====  ===  ===  ========  ===  ===

Sign-off
--------

``signoff run signoff/sort_slice.toml -j 5`` ran on ``6_final.odb`` and
``6_final.gds`` with ``patience = 3``. Five jobs, not eight, because a
global-route experiment (below) took the other two threads.

The verdict is SIGNOFF FAIL. Most checks failed only because the pending
rows of r05 no longer covered a failure, and those rows are gone. What
really fails is hold at TT and FF, clock slew, data slew at SS, the ``rtl``
check, which did not run to the end, and ``record``, for which
``runs/signoff.csv`` has no row yet. The layout checks pass. Routing has no
marker, LVS finds no open, short or port fault, and DRC finds no marker
beyond the 10,989 in rules that stock blocks break too, on 36 of the 144
windows. Static IR drop is 0.19% (1.4 mV, limit 1.0%) at 20.5 mW, of which
the SRAMs take 15.8 mW. Utilization is 54.91%, and the benches, gate-level
simulation, equivalence, crossings and mutants pass.

Setup is met at every corner with +40.7 ps at SS. Hold misses at TT and FF
on the scan hops between the two write-data clock gates. The capture flop
``u_buffers.wdata[63]`` sits on the leaf net
``clknet_3_3_0_u_buffers.g_wdata[0].u_wdata_gate.gated_clk``, whose routed
wire is 112 um long for a 34 um bounding box, 76 um of it on M3. Its clock
pin sees 47 ps of wire delay and a slew of 141 ps at typical, so the capture
edge is late.

::

    fail hold/func/FF: -0.012849 ns (at least 0), u_buffers.wdata[127]$_DFF_P_/QN
         to u_buffers.wdata[63]$_DFF_P_/SI; 4 of 7155 endpoints miss, by 0.03151 ns in all
    fail slew/func/TT: 141.16 ps (at most 60), u_buffers.wdata[63]$_DFF_P_/CLK; 48 of 3423 pins over
    fail slew/func/SS: 7 pins over; worst _28927_/C 0.3627 ns (at most 0.32),
         _28926_/Y 0.3523 ns (at most 0.32)

The seven data pins over Liberty's slew limit are all in the SRAM read-data
mux. An ``AO22x1`` beside SRAMs 0 and 1 drives about 50 um to the
``AO221x1`` beside SRAMs 2 and 3. The repair at global route saw these nets
under the limit on estimated wires.

The table below compares the globally routed estimate of r05 with the routed
layout as sign-off timed it. Slack is in ps. Clock slew is the worst at any
register clock pin at typical.

=============================  ==================  =====================
Item                           r05, global route   r07, sign-off
=============================  ==================  =====================
Setup WNS at SS (func)         +46.9               +40.7 (TNS 0)
Hold WNS at SS                 +12.6               +15.1
Hold WNS at TT                 +10.3               -0.2 (1 endpoint)
Hold WNS at FF                 +2.7                -12.8 (4 endpoints)
Clock slew, typical            85.4                141.2 (48 pins > 60)
Data slew over 320 ps at SS    -                   7 pins, worst 362.7
Detailed-route markers         2,699 (stopped)     0
SLVT instances                 0                   0 of 26,730
=============================  ==================  =====================

Clock slew in the routed layout
-------------------------------

The worst clock nets differ from those of the estimate. With the routed
parasitics, twelve clock nets exceed 60 ps at typical. Six are leaves of the
write-data gates (141, 123, 102, 83, 75 and 60 ps), where placement
parasitics had given about 30 ps. The nets above the leaves run on M4 and
M5, as the platform's ``set_routing_layers -clock M4-M5`` asks, while the
leaf nets run on M2 to M4 like signals. These leaves lie among the
write-data registers and hold buffers in the SRAM pin channel, and take
detours there. The other six are the nets of r05: the two leaves that carry
an SRAM clock pin (90 and 89 ps) and the level-2 nets of the register tree
(89, 77, 71 and 63 ps).

Tree experiment
---------------

The tree was rebuilt on ``3_place.odb`` in a separate flow variant and
judged at the tree and at global route, with placement parasitics as in r05.
Three causes were read from the tree of r05:

* Each SRAM clock pin (25 fF) hung on a leaf net up to 45 um from its
  buffer, which gave 85 and 79 ps.
* The level-2 nets of the register tree drove 12 to 16 leaf buffers from
  a buffer at the branch point above, over up to 60 um.
* The clock port reached the root buffer over 60 um (61 ps).

The hooks of the experiment give each SRAM clock pin a ``BUFx12`` of its
own, fed from the net that feeds the nearest leaf buffer, so that the SRAM
keeps the registers' depth. A ``BUFx12`` is put beside the clock port after
the tree, since the tree builder skips a net that already has a clock buffer
(``CTS-0105``). Clusters are limited to 12 sinks within 20 um, and the tree
gets buffers every 30 um and at branch points over 10 um apart
(``-distance_between_buffers 30 -branching_point_buffers_distance 10``). The
limits on the clusters alone left the level-2 nets at up to 122 ps, and
``-sink_clustering_levels 2`` changed nothing.

==============================  ===============  ====================
Item                            r05 tree         Experiment
==============================  ===============  ====================
Clock nets over 60 ps, typical  6 of 435         1 of 530
Worst clock slew, typical       87.3             77.3 (clknet_2_0_0)
Same, global-route parasitics   116.3            35.2
Hold buffers after the tree     2,852            2,631
Setup after the tree            +11.8            +21.6
Global-route overflow           0                0
Repair at global route          202 slew, 14     102 slew, 61 setup,
                                setup, 220 hold  319 hold
Global-route slack              +10.2            +11.2 (hold +10.0)
Wire length at global route     222,537 um       218,884 um
==============================  ===============  ====================

Neither estimate alone predicts the routed slew. On the tree of r05,
placement parasitics give the level-2 nets about right (87 ps against 89
routed) and miss the detoured write-data leaf (32 against 141), while
global-route parasitics from ``route.guide`` catch that leaf (116) and miss
the level-2 nets. The experiment stays under 60 ps only by the second
estimate, and one level-2 net stays at 77 ps by the first, so it is not yet
a fix. The next attempt must pass both estimates at global route, and keep
the leaf clock nets in the SRAM channel short, for example with their own
layers or a rule of their own. The experiment's hooks are kept in the work
folder ``build/flow/sort_slice_cts`` and are not in ``flow/common`` yet,
because the routed layout above was built with the current ones.

Open
----

The ``rtl`` check did not run to the end: its Yosys read of the RTL grew
to 32 GB and was killed for memory, while the mutant proofs of the same run
held another 26 GB. A second attempt with ``--only rtl`` was stopped
unfinished, because another sign-off run held 40 GB of the machine's 48.
The scan shift simulation passes on the routed slice, with 0 of 492 bits
wrong in each of the eight chains, and the floorplan check passes on
``6_final.odb``. The views for the top were not written from the routed
slice, and only 36 of the 144 DRC windows were checked.
