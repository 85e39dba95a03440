=================================================
r09: Slice on the Frozen Outline, ECO, Sign-off
=================================================

The slice was built again from its synthesized netlist with the clock tree
of commit 8a856b0 (clusters of at most 12 sinks within 20 um, a buffer every
30 um, a buffer of its own for each SRAM clock pin and beside the clock
port), 20% slew margin and 15 ps hold margin in repair. Eight threads.

Outline
-------

The first pass of this run, on the old 108.81 um core, read 55.20% at global
route (3,726.8 um² of cells and taps, 2,809.0 um² of SRAMs), over the 55%
that the floorplan check allows once routed. The RTL is frozen, so the
outline was frozen from that cell area at 54%: a 110.16 um core and a
112.32 um die, close to the plan's 112 um. The run was stopped in detailed
routing and started again from the floorplan. ``floorplan.py`` now takes the
routed cell area as a constant, and ``make`` redoes the floorplan stage when
the outline it writes changes.

======================  ============  ============
Item                    Old outline   Frozen
======================  ============  ============
Core side (um)          108.81        110.16
Utilization, global     55.20%        54.07%
Utilization, sign-off   54.91% (r07)  54.08%
======================  ============  ============

Clock tree and routing
----------------------

The tree added 3,655 hold buffers, most of them behind the input ports, whose
budgets leave no minimum delay outside. Setup was +11.2 ps and hold +13.6 ps
at global route, with no overflow. Detailed routing converged in eight
iterations and 35.5 minutes (10,320, 2,358, 2,137, 253, 52, 6, 6, 0
markers), 177,044 um of wire.

ECO
---

``make slice-eco`` repairs the routed database with its own extraction
(``flow/common/eco.tcl``). Before it, two pins of the SRAM read-data mux were
over the Liberty slew limit, as sign-off had found::

    _28937_/C                             320.00  344.14  -24.14 (VIOLATED)
    _28936_/Y                             320.00  336.46  -16.46 (VIOLATED)

``repair_design`` with a 20% margin resized one cell and inserted 18
buffers on 20 nets. Rerouting only the touched nets stopped with DRT-1231
(a scan enable pin without an access point, on a net that was not
touched), so the ECO destroys every signal wire and routes again along the
kept guides. That took about 30 minutes and ended with no marker.

The same ECO treats the clock nets that ``long_clock_nets.py`` lists: five
leaf nets routed 54 to 109 um over boxes of 21 to 42 um, four of them
behind the two write-data clock gates. Clusters of 20 um join flops from
both sides of an SRAM (16.7 um wide), and the leaf buffer lands in the gap
between SRAMs. No wire below M6 can cross an SRAM sideways, so such a net
runs down the gap, under the SRAM row and up the next channel, about 120 um.

The ECO was run three times, each time from the routed database. The table
gives sign-off's clock slew at TT and hold at FF after each.

===========================================  ==============  ==========  ========
ECO                                          Clock slew, TT  Pins over   Hold, FF
===========================================  ==============  ==========  ========
None (routed)                                132.1 ps        31          +2.4 ps
1, half of each listed net's sinks moved     128.7 ps        18          +2.4 ps
2, a repeater where the detour turns         100.8 ps        24          -0.5 ps
3, as 2 with hold repair at 8 ps margin      106.1 ps        24          +3.0 ps
===========================================  ==============  ==========  ========

The repeaters cut the listed nets, but the full reroute then sent other leaf
nets of the same clock gates round the SRAMs (116 um over a 22 by 43 um
box). The cure belongs to the tree, whose leaf clusters must stay on one
side of each SRAM. The third ECO's hold repair inserted 26 buffers.

Sign-off
--------

The whole run on the first ECO's database failed only on the pending row of
the data slew, which no longer had a failure and has been removed, and was
open on ``rtl`` and ``clocks``. The whole run on the second ECO's database
(recorded in ``runs/signoff.csv``) failed hold at FF by 0.48 ps on one scan
hop behind the ``tally_clk`` repeater. The third ECO's database was run with
every check but ``rtl`` and ``mutants``, because the top's detailed routing
(27 GB) ran beside it and the ``rtl`` read had already pushed an earlier
routing run out of memory. It passes every check it ran except the clock
slew, so the slice's last figures are these.

=====================  ==============  ==================
Figure                 r07             r09, third ECO
=====================  ==============  ==================
Setup WNS, SS          +40.7 ps        +40.9 ps
Hold WNS, FF / TT      -12.8 / -0.2    +3.0 / +9.9 ps
Data slew over limit   7 pins          0
Clock slew, TT         141.2 ps, 48    106.1 ps, 24 pins
Utilization            54.91%          54.11%
Static IR drop         0.19%           0.32%
Router markers, DRC    0, 0            0, 0
Power                  20.5 mW         20.5 mW
=====================  ==============  ==================

The clock report (``make clock-report-slice``) gives an insertion delay of
316.7 ps mean at SS (286.4 to 373.3 ps) with 86.9 ps of skew at the 3,423
registers, and the SRAM clock pins at 360.7 ps. LVS, routing, DRC on 36 of
the 144 windows (10,502 markers in the rules that stock blocks break),
equivalence, the benches, coverage (100% of lines and branches), gate-level
simulation and crossings pass. Mutants (93%) passed in the whole runs of the
first two ECOs. The own checks pass on the third ECO's database: floorplan
and scan (54.11%), scan shift (8 chains, 0 bits wrong), SLVT count (0) and
both reset checks. The gate-level workload, with this slice netlist under
the top's synthesized netlist, passes::

    figure              gate     rtl   model
    batch cycles        6249    6249       -  PASS
    slice 0 stalls       610     610     610  PASS
    slice 1 stalls       610     610     610  PASS
    slice 2 stalls       628     628     628  PASS
    slice 3 stalls       632     632     632  PASS
    conflict-free batch time 5617 cycles, model estimate 5650

The ``rtl`` check did not run: its Yosys read of the RTL was killed for
memory again. A bounded read of each unit shows the cause. In
``slice_key_walk`` the two state-table lookups index a 288-bit and a 384-bit
constant with a computed offset, and the read's generic technology mapping
turns each of the 1,416 lookups into a shifter of about 6,400 gates, over
8 GB for that unit alone. The other units read in under 100 MB. A rewrite of
the two lookup functions as eight constant part-selects, proved equal to
the frozen module by a Yosys equivalence run, reads the whole slice in 16 s
at 400 MB. It is an RTL change after freeze and needs a new slice layout, so
it has not been applied yet.
