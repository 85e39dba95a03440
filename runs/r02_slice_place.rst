=============================
r02: Slice Placed at 1.176 ns
=============================

The slice of commit 4e1ff6d was taken through synthesis, floorplan, scan
flop replacement, global placement, chain stitching and detailed placement
with ``make slice-place`` at six threads, in about 6.5 minutes. Timing was
read on the placed database with the functional SDC (``scan_en`` held at 0),
ideal clocks, 5% OCV, 10% on the SRAM views and 35 ps setup uncertainty.

The placement report gives the figures below.

::

    slow   setup WNS     35.2 ps   TNS        0.0 ps   hold WNS     13.9 ps
    fast   setup WNS    260.1 ps   TNS        0.0 ps   hold WNS    -11.3 ps
    35.2      25      u_quantizer.batch_scale[19]$_DFF_P_/QN   u_quantizer.g_axis[1].product_low[15]$_DFF_P_/D

==========================  ============================================
Item                        Result
==========================  ============================================
Die                         110.97 um square, core 108.81 um
Utilization                 51.5% (52.0% with taps), target 54%
Standard cells              22,623 (3,445 sequential, 22 clock gates)
Scan chains                 8, of 427 to 429 cells, each ending on DLLx1
SLVT instances              0 of 47,360 (netlist and placed database)
``signoff --early``         PARTIAL: lock, taps, constrained, exceptions,
                            sdc pass
==========================  ============================================

All 20 worst paths are in the quantizer's multiply stage at 22 to 27 logic
levels, so this stage is where the clock tree's OCV will bite first. The
fast-corner hold miss of 11.3 ps is at the SRAM write-data pins, which need
50 ps of hold; hold is repaired after the clock tree.

The die was sized from the synthesized area with 20% growth and is 2.5
points under the target before the tree and repair. The outline is fixed
from the routed area at RTL freeze. Not checked in this run: clock tree,
routing, parasitics and any sign-off item other than the early one.
