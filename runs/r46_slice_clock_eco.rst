=====================================================
r46: Slice ECO Round 1 That Keeps the Clock Tree
=====================================================

The slice of release 1.1 (145 gates, designed tree sized to its nets)
was routed clean in r42, and its first ECO round then routed every net
again. On the same load, that reroute took ``clknet_leaf_141``, a
``BUFx12f`` leaf of 49 registers in a 12 by 8 um box, from 57.5 to
81.2 ps of slew at TT, and 32 register clock pins went over the 60 ps
limit. This run changes the round and judges it on r42's routed base.

Cause
-----

A script that reads the routed base at TT (``flow/common/clock_slew_nets.tcl``,
run with the typical corner alone) listed every buffered clock net by its
slowest sink. On the base, four read over 55 ps::

    clknet_gate_leaf_80 (BUFx12f, 11 sinks) 66.6 ps at TT on g_bucket[11] gate CLK
    clknet_subtree_17   (BUFx4f,   4 sinks) 63.4 ps at TT on clkbuf_leaf_14/A
    clknet_leaf_141     (BUFx12f, 49 sinks) 57.5 ps at TT on cfg_sort_q CLK
    clknet_gate_leaf_81 (BUFx12f, 10 sinks) 56.1 ps at TT on g_bucket[21] gate CLK

Their drivers' outputs read 31.6 ps (``clkbuf_gate_leaf_80``) and the far
sinks twice that, so the slew is the wire's resistance, not the driver.
The round's full reroute (``ECO_REROUTE_ALL``) cleared every clock wire
too, and the new route of ``clknet_leaf_141`` was worse.

Changes
-------

- ``ECO_KEEP_CLOCK_WIRES``: the full reroute keeps the wires of every
  clock net that the round does not touch (370 of 381 in the chosen round).
- The round splits each listed leaf and gate leaf in two
  (``ECO_SPLIT_NETS``, the far half on a copy of the leaf buffer), and
  takes the driver of a listed net that feeds other clock buffers one size
  up (``ECO_UPSIZE_NETS``).
- The clock skew step of r43 runs in the round, before any signal repair
  (window 12 ps; leaves, gate leaves and subtree roots).

Trials
------

Each trial ran ``make .../eco1/6_final.gds NUM_CORES=4`` from r42's routed
base, in its own checkout for the trials with the skew step. Latencies and
skew are from the project's clock report at SS (registers, port lead
aside), chain pairs are those without a port-lead register at FF, slews
are the TT listing above run on the round's own extraction, and slack is
the flow's final report.

==========================================  ========  ========  ========  ========  ========
Figure                                      Control   Trial 1   Trial 1s  Trial 2   Trial 2s
==========================================  ========  ========  ========  ========  ========
Subtree net                                 rerouted  split     split     upsized   upsized
Skew step                                   no        no        yes       no        yes
Earliest, mean, latest (ps)                 193.1,    193.1,    199.6,    193.1,    199.0,
                                            -, 249.6  223.3,    223.6,    223.2,    222.8,
                                                      276.3     301.2     251.1     250.6
Skew, port lead aside (ps)                  56.5      83.3      101.6     58.0      51.6
Chain pairs over 16.3 ps at FF              13        -         13        6         1
Worst clock net at TT (ps)                  81.2      59.0      78.2      76.1      under 55
Setup at SS / hold at FF (ps)               +34.7 /   +36.7 /   +32.1 /   +36.9 /   +34.9 /
                                            +4.2      -29.6     -51.9     +6.9      +6.6
Routing violations                          0         0         0         0         0
==========================================  ========  ========  ========  ========  ========

The control is r42's first round. Trial 1 split the subtree net too: its
copy went to the far half's centre and lengthened the net above it, so
the two write-data leaves behind it came about 50 ps late and hold failed
at FF on the scan path between them (-29.6 ps). Trial 2 takes a subtree
net's driver up a size instead; its TT listing then read
``clknet_subtree_17`` at 76.1 ps on the input of ``clkbuf_leaf_14``, a
buffer pin, with every register clock pin under 55 ps. Trial 2s adds the
skew step, which moved that subtree again, and no clock net read over
55 ps. Trial 2s is the configuration now in the ``Makefile``; its first
round's database went on to the second round (r48).

Routed utilization of trial 2s's first round is 52.95% (3,305.7 um² of
cells and 2,809.0 um² of SRAMs on an 11,547.7 um² core), still 0.05 points
under the 53% floor of the outline rule.

Trial 1's chain pairs at FF were not read (-). Not run here: the sign-off
run, the gate-level workload and the scan runs on the netlist.
