===================================
r05: Slice Clock Tree and Routing
===================================

The placed slice of r02 was taken on through the clock tree, global routing
and detailed routing at six threads, with the flow scripts of commit
0d20a84. The tree is built of
``BUFx12_ASAP7_75t_L`` with clock wires estimated on M5. The SRAM clock pins
are held off the tree builder and joined afterwards to the ungated leaf
nearest to each SRAM. Timing is repaired after the tree, once the functional
SDC has been read again against the built tree, at both corners with a 10 ps
setup and hold margin.

Hold margin
-----------

The first tree used a 20 ps hold margin for the 50 ps hold of the fakeram
inputs. Repair then inserted 4,540 hold buffers (+5.3% area). About 3,300 of
them sat on scan-in paths, which the margin made fail everywhere, and only
175 on SRAM pins. With a 10 ps margin the same tree took 2,771 buffers, and
2,852 after the placement below.

::

    [INFO RSZ-0046] Found 2734 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4540 hold buffers.
    [INFO RSZ-0046] Found 1553 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2771 hold buffers.

Global-route overflow
---------------------

Global routing of the first tree stopped with five overflowing gcells, all
vertical and all in the gcell row that straddles the SRAMs' bottom edge,
between x = 50.7 and 59.3 um. That is the mouth of the 8.4 um gap between
the two SRAM pairs, which no SRAM pin faces. The placer had filled the gap
with logic, whose nets all leave it through that row.

::

    M3              324146        135979           41.95%             0 /  1 /  3
    M5              238852         41160           17.23%             0 /  1 /  2
    Total          1052324        314152           29.85%             0 /  2 /  5
    [ERROR GRT-0116] Global routing finished with congestion.

A placement blockage now covers the gap (``middle_gap.tcl`` after macro
placement). A hard blockage took the rows from the end caps and taps already
there, and detailed placement failed its row check (``DPL-0004``, 312 end
caps), so the blockage is soft. With it, global routing ended with no
overflow.

Figures
-------

The table below compares the two runs at each stage. Slack is the flow's own
estimate at SS for setup, with the 10 ps margin left in hold.

==========================  =====================  =====================
Item                        Gap open               Gap blocked
==========================  =====================  =====================
Placement WNS (ps)          +35.2 (r02's report)   +22.3 (flow's report)
Hold buffers after tree     2,771                  2,852
Setup after tree (ps)       +10.5                  +11.8
Global-route overflow       5                      0
Global-route WNS (ps)       -                      +10.2 (TNS 0)
Repair at global route      -                      202 slew buffers, 14
                                                   setup, 220 hold
==========================  =====================  =====================

Stage times at six threads were 0:55 for the floorplan, 3:17 for placement,
1:37 for the clock tree and 6:33 for global routing with its repair, of
which pin access took 1:20.

Detailed routing was slow. The first iteration took about six minutes and
ended with 10,857 markers, the second ten minutes with 2,912, and the third
six minutes with 2,699. The run was stopped there, without a marker report
(the router writes one every fifth iteration), so the cause of the slow
convergence is not known, and there is no routed database, GDS, final
report, views or sign-off run from r05. Routing restarts from the saved
``5_1_grt.odb``.

Clock tree
----------

``report_final.tcl`` was run on the globally routed database with the
functional SDC as sign-off reads it (``scan_en`` at 0), propagated clocks and
placement parasitics, so the figures below are estimates. Arrival is that of
the rising edge at the 3,427 register and SRAM clock pins, clock gates left
out.

::

    slow     setup WNS     46.9 ps   TNS        0.0 ps   hold WNS     12.6 ps
    typical  setup WNS    182.4 ps   TNS        0.0 ps   hold WNS     10.3 ps
    fast     setup WNS    239.2 ps   TNS        0.0 ps   hold WNS      2.7 ps
    corner         min      mean       max      skew  slew max   pins
    slow         271.8     295.2     322.9      51.1      92.3   3427
    typical      197.8     216.2     246.5      48.6      85.4   3427
    fast         156.5     171.9     204.0      47.5      82.0   3427
    typical  clock slew max   87.3 ps at clkbuf_leaf_50_core_clk_regs/A (4607 pins)

The tree misses the sign-off's clock slew limit of 60 ps at the typical
corner by about 27 ps, at register clock pins and on the nets into the leaf
buffers alike. The tree builder clustered the leaves by the buffer's load
limit (``CTS-0090``, clusters of 10 within 50 um) and nothing in the flow
holds it to 60 ps. The next run must build to a slew limit at the slow
corner (smaller clusters and buffer distance), and the 2.7 ps of fast hold
at the SRAM write data leaves little for extraction.

On the same database the SLVT count is 0 of 28,666 instances, and the
floorplan check passes every item, with utilization at 54.91% against an
upper bound of 55.0% once routed.

Open
----

Not run: detailed routing to the end, fill, the final report with a SPEF
per corner, the GDS, the views, the whole sign-off run and the floorplan
check and SLVT count on a routed database. The tree step's own report shows
-189.8 ps of setup slack, which is from before the SDC is read again and is
not meaningful. The scan shift simulation and the four-state reset check are
not written. The views the top uses are still those of the placed slice.
