=====================================================
r47: Release 1.1 Top Routed Against the r42 Slice
=====================================================

The top of r45 (release 1.1's gated RTL, its own placement, the designed
tree against the slice views of r42) was taken on through detailed
routing and the flow's final stage in the same scratch build folder, with
the project's configuration at commit 7b0d6d6 (ORFS ``route`` on eight
threads, then ``finish`` on six). No ECO round was run, so hold and the
last setup paths are not repaired. It is a trial: the slice it was built
against is not the final one.

Routing
-------

Detailed routing took 42 minutes on eight threads with a peak of 13.9 GB
(release 1.0's took 1 hour 56 minutes and 28.4 GB, r34) and ended with
0 violations; 736,164 um of wire. The picture is
``runs/bvh_builder_routed_r47.png``: the clock trunk (magenta) runs north
from the south clock pin on M6 and M7, with branches to the four slices'
clock pins (north and east) and to the register hubs; yellow squares are
the trunk's tap buffers and black ones its repeaters and delay stages.

Clock report
------------

``make clock-report-top`` with the top's database of this run and the
r42 slice's netlist and extraction (``OWN_TOP_RESULTS``,
``OWN_SLICE_RESULTS``), the flow's one extraction at both corners. The
report first stopped (``invalid command name "NULL"``): eight of slice 3's
``scan_out`` pins drive top registers directly, and the chain-neighbour
trace met the block pin, which has no cell. The trace now follows such a
pin into the block (``scripts/clock_report.tcl``)::

    corner slow
    core_clk   registers                           10508    397.4    453.7    479.4     82.0
    core_clk   registers, port lead aside          10379    409.0    454.2    479.4     70.5
    core_clk   g_slice[2].u_slice, port lead aside  2810    443.2    471.2    511.0     67.8
    corner fast
    core_clk   registers                           10508    236.7    271.6    303.6     66.9
    core_clk   registers, port lead aside          10379    242.6    271.9    303.6     61.0
    chain pairs over 16.3 ps at FF: 71 of 21,089 without a port-lead register

The top's own registers read 453.7 ps of mean insertion at SS (release
1.0: 630.6 ps) and 82.0 ps of skew (197.1 ps), under the 100 ps target.
The mean is 11.5 ps over the 442.2 ps derived from release 1.0's
placement (specification, Section 11.8), since slice 2's pin comes later
on this placement (r45). The slices' own registers run from 397.3 to
511.0 ps with their port lead aside, so all registers of the chip's core
clock, slices included, spread over 113.7 ps.

Power
-----

``signoff run signoff/bvh_builder.toml --only power,slack -j 3 -D
top_layout=<this run> -D slice_views=<r42's views>``::

    PASS  power        5 of 5 items passed, 548 s
    figures: power_mw=59.574 setup_slack_ns=-0.003879 hold_slack_ns=-0.02549

The slices count with nothing here, since no slice sign-off run was at
hand (release 1.0's figure counted each slice's own 20.21 mW). The groups,
with ``scripts/clock_inventory.py`` on the run's power table:

==============================  ==============  ==============
Group at TT                     Release 1.0     This run
==============================  ==============  ==============
Clock network                   3.559 mW        5.854 mW
Registers                       2.995 mW        6.136 mW
Clock network and registers     6.554 mW        11.990 mW
Combinational logic             2.490 mW        2.773 mW
SRAMs                           21.815 mW       21.812 mW
Clock buffers                   2,080 (3.495)   1,320 (5.816)
Clock gates                     85 ICGx1        90 ICGx1
==============================  ==============  ==============

The SRAMs read the same power, so the workload is the same. The goal is
4.92 mW; this top takes 83% more than release 1.0. The median register
reads 0.56 uW and the upper quarter about 1.05 uW each, the power of a
register clocked every cycle; a tenth read under 0.03 uW. Release 1.0 gated 80.3% of the top's register
clock cycles off in the workload, with its 85 gates on the node queue and
other SRAM-capture groups; release 1.1 keeps every register that takes
SRAM read data on the ungated clock, as the release asks, which leaves
50.4% gated off (r35) and more leaves clocked every cycle. The goal stands
open (pending row ``top_capture_rule_power``).

Not run: the ECO rounds, port skew, clock slew and the other checks of
the top's sign-off, and the top against the final slice.

ECO rounds on the trial
-----------------------

The top's two ECO rounds and its swap stage then ran on this trial (eight
threads, the trial's slice views given by ``SLICE_RESULTS`` and
``SLICE_GDS``), with the untouched clock nets keeping their wires (1,412
in the second round). The second round first stopped at GRT-0116 in its
incremental global route after 16 nets; with that route going on past the
congestion, as the full route already did (``flow/common/eco.tcl``), both
rounds ended their detailed routes with 0 violations. The swap stage
found no port register beyond its limit and swapped nothing. The swap
session read +11.89 ps of setup and +3.99 ps of hold with the flow's one
extraction. No sign-off run was made on the trial.
