=======================================
r15: Whole Sign-off Runs at Both Levels
=======================================

Both levels routed, with GDS, and run whole by the sign-off command with
``--record`` (scripts of commit 0baa3ff, figures in ``runs/signoff.csv``).
The slice is the r14 build with frozen pins. The top is the r13 layout, with
its GDS merged again with the r14 slice's.

Slice
-----

The ECO stage (``make slice-eco``) inserted 79 hold buffers with a 14 ps
margin and routed every signal net again, with 0 markers. The whole run
took 8 minutes and is OPEN on one item.

======================  ==========================  =====================
Item                    Limit                       Measured
======================  ==========================  =====================
Setup, func, SS         no negative slack           +3.4 ps
Setup, shift, SS        no negative slack           +1,043.4 ps
Hold, FF and TT         no negative slack           +8.2 ps and +18.8 ps
Clock slew, typical     60 ps                       34.2 ps
Insertion, skew (SS)    reported                    332.1 ps, 93.8 ps
Data slew, SS           320 ps                      392.6 ps on 4 pins
Static IR drop          1%                          0.31% at 20.2 mW
Utilization             54%                         51.70%
DRC, LVS, routing       clean                       clean (DRC on 36 of
                                                    144 windows)
rtl, equiv, gatesim     pass                        pass
======================  ==========================  =====================

The four slew misses are on nets that the full reroute after the repair
lengthened. The build before the pins were frozen had none. A second repair
round on the routed slice is the fix.

Top ECO round
-------------

``make top-eco`` repaired the routed top with its extracted parasitics. It
split 19 of the 21 clock leaves over 55 um (two it left as built), resized 63 cells and inserted 45 buffers for slew, and inserted 344
hold buffers with a 10 ps margin. 916 nets were routed again, with 0
markers after seven iterations. A run of ``--only slack,clocks,electrical``
on it read:

- setup -143.6 ps at SS on 10 link inputs (``prim_data`` to
  ``u_ingest_deal.store_data``), where the hold repair put two HB4 cells and
  the slew repair an HB1 on each input;
- hold -17.3 ps at FF on one scan path, and one port register 66.5 ps off
  the mean arrival (limit 58.8);
- clock slew 97.2 ps on 10 pins, against 119.2 ps on 36.

Since it lost the functional setup that the routed top had met, sign-off
reads the routed database before the ECO round. The next round needs the
hold repair to keep the link inputs' setup margin.

Top
---

The whole run took 46 minutes on eight threads. Its verdict is FAIL, on the
``macros`` LEF check: the top was routed on the r09 slice's LEF, whose
obstruction boxes differ from the r14 slice's by about 0.1 um at two edges.
The 428 pins are the same. The open row for it was written while the run
went on. The ``levels`` check read no slice run, since the slice's own run
was writing its folder again when the top's started. ``signoff run --only
levels,macros`` afterwards read both as open: the slice's run says OPEN,
and the LEF difference stands under its row. Every other miss is open in
``signoff/pending``.

======================  ==========================  =====================
Item                    Limit                       Measured
======================  ==========================  =====================
Setup, func, SS         no negative slack           +6.0 ps
Setup, shift            no negative slack           -854.6 ps at SS, from
                                                    ``scan_in[9]`` into
                                                    TDO's falling-edge
                                                    register
Hold                    no negative slack           -29.4 ps at SS on 3
                                                    scan-input paths, 32
                                                    endpoints at FF
Clock slew, typical     60 ps                       119.2 ps on 36 pins
Port skew               5% or 30 ps                 within it
Data slew, SS           320 ps                      402.2 ps on 30 pins
Static IR drop          2%                          VSS 3.22%; VDD within
Power, workload, TT     reported                    53.8 mW
DRC, LVS, routing       clean                       LVS and routing clean
gatesim                 pass                        24 of 24
rtl, equiv              pass                        open: slice scan_in
                                                    pins, ``link_ready``
crossings, structure    pass                        pass
======================  ==========================  =====================

Chain 9 starts on the TDO register, which takes data on the falling edge of
TCK. With the shift mode's input budget of 3,250 ps of the 5 ns period, the
half cycle to that register cannot be met. The stitch should put the
falling-edge register at the chain's far end.

The workload power read 135.7 mW in r13 on the same top layout, with the
r09 slice. The difference is in the macros' share (126.7 mW there, 44.8 mW
here) and has not been traced.

Project checks
--------------

The floorplan check now takes listed misses from ``signoff/pending`` under
``floorplan:LEVEL:ITEM``. It failed with no row on the routed slice (exit 1,
utilization 51.7%), failed on a stale ``floorplan:top:utilization`` row at
the routed top, whose utilization passes (exit 1), and passed with the
slice's row (exit 0, one item open). The slice's utilization is below the
target because the state-table rewrite took its routed cell area from
3,726.8 to 3,407.6 um² after the outline was frozen, and the top is built
round that outline.

``make check-top-routed`` passed every item on the routed top (frozen
outline, slices, SRAM orientations, pins, keep-out, channels of 10.26 to
10.37 um, supply layers, ten chains). ``make scan-shift-top`` shifted all
ten chains of the routed netlist, with the slices as their own routed
netlists, and read 0 bits wrong (29 minutes). ``make clock-report-top`` read, at SS, a mean insertion of 545.5 ps at the
top's core registers with 123.7 ps of skew, and the slices' registers 2 to
53 ps earlier on average. ``make flat-timing`` (6.5 minutes, four sessions)
read functional setup +3.4 ps at SS, hold -41.4 ps at SS on 3 endpoints and
-23.8 ps at FF on 37, all on the top's own scan-input, link-input and
SRAM-input paths, and shift setup -831.9 ps into the TDO register. Paths
across the slice boundaries keep at least +7.9 ps of hold. ``make
gate-workload`` ran the workload batch on the routed netlists of the top
and the slices in 5 minutes: 6,249 cycles, 632 stall cycles and the stalls
610, 610, 628 and 632 of each slice, as in the RTL and the model.
