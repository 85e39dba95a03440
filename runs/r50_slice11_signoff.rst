=====================================================
r50: Release 1.1 Slice on Its New Outline, Signed Off
=====================================================

The slice was built again from its floorplan on the outline derived at
54% in r48 (108.81 um die), with ``make slice-eco NUM_CORES=8`` at commit
5c4d26b (the second round and the swap stage at 09e9cfa, whose recipe the
same make read for its last steps), in the development checkout on
``main``. Then ``make slice-views NUM_CORES=8``, ``make clock-report-slice``,
``make check-slice-routed`` and ``signoff run signoff/sort_slice.toml -j 8``,
the last once without and once with ``--record``. It is a development
build, not the closing build from an empty build folder.

ECO rounds
----------

The routed base listed two nets over 55 ps at TT, both split::

    clknet_leaf_29 (BUFx12f, 49 sinks) 67.0 ps at TT, split
    clknet_gate_leaf_49 (BUFx12f, 11 sinks) 62.9 ps at TT, split
    eco_clock_skew: before, mean 209.9 ps, 184.1 to 235.8 ps, skew 51.7 ps
    eco_clock_skew: after,  mean 209.5 ps, 184.1 to 224.8 ps, skew 40.6 ps

Both rounds ended their detailed routes with 0 violations; the second
inserted 10 slew and 14 hold buffers. The swap stage found no port
register beyond 55.8 ps (mean 208.8 ps at SS) and swapped nothing.

Sign-off
--------

The first whole run passed every check but ``record``, which compared the
figures with release 1.0's in ``runs/signoff.csv``. Run with ``--record``::

    PASS  clocks       10 of 10 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: die_area_um2=11840 cell_area_um2=3211 power_mw=19.157 setup_slack_ns=0.046869 hold_slack_ns=0.011427 clock_register_power_mw=2.4356
    SIGNOFF PASS sort_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant draw left the two survivors of r39 (``data_valid`` reset, bit 7
of bucket 58; pending row ``slice_mutants``).

==========================================  ==============  ==============  ============
Figure                                      Release 1.0     This build      Target
==========================================  ==============  ==============  ============
Clock network at TT                         1.792 mW        1.028 mW
Registers at TT                             1.673 mW        1.407 mW
Clock network and registers                 3.466 mW        2.436 mW        2.6 mW
Total at TT                                 20.213 mW       19.157 mW
Mean insertion at SS                        291.3 ps        208.8 ps        230 ps
Skew at SS, port lead aside                 56.2 ps (all)   47.2 ps         40 ps
Clock slew at TT (sign-off)                 46.5 ps         51.4 ps         60 ps
Port skew at SS (sign-off)                  41.9 ps         54.4 ps         58.8 ps
Chain pairs over 16.3 ps at FF, lead aside  -               7 of 2,630      0
Setup at SS / hold at FF                    +4.7 / +13.8    +46.9 / +11.4
Routed utilization                          54.47%          53.41%          53 to 55%
Die area                                    12,016.5 um²    11,839.6 um²    11,780 to 12,255
==========================================  ==============  ==============  ============

The clock network (``scripts/clock_inventory.py`` on the run's power table)
has 194 buffers (80 ``BUFx4f``, 45 ``BUFx2``, 40 ``BUFx12f``, 17 ``BUFx6f``,
6 ``BUFx12``, 6 ``BUFx16f``, all LVT) taking 0.952 mW, against 443 ``BUFx12``
at 1.755 mW in release 1.0, and 145 gates (109 ``ICGx2``) taking 0.076 mW.
The routed picture with the clock trunk is ``runs/sort_slice_routed.png``.

Misses: skew with the port lead aside (47.2 ps against 40; 191.3 to
238.4 ps) and seven chain-neighbour pairs over 16.3 ps at FF, which hold
meets with margin at sign-off. Not run on this build: the gate-level
workload, scan shift and the lockstep on its netlist, and the top against
it.
