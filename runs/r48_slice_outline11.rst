=====================================================
r48: Slice Trial Through Both Rounds; Outline at 54%
=====================================================

The first round of r46 (trial 2s, now the ``Makefile``'s first round) went on to the second round in the development checkout on
``main`` (``make .../eco/6_final.gds NUM_CORES=4``, commit ee13c60). That
round now routes every signal net again and keeps the untouched clock
wires, as the first does: r42's second round, which routed only the
touched nets, had ended with 326 violations.

Second round
------------

The round inserted 9 slew buffers and 4 hold buffers (17 endpoints under
its 14 ps margin), routed 49 nets again, kept the wires of 380 clock nets,
and ended its detailed route with 0 violations. The project's clock report
and the TT listing of r46 read::

    core_clk   registers                            3083    160.0    219.1    249.8     89.8
    core_clk   registers, port lead aside           2810    199.6    222.3    249.8     50.1
    chain pairs over 16.3 ps at FF without a port-lead register: 1 of 2,631
    clock_slew_nets: 0 of 380 clock nets over 55 ps at TT

``signoff run signoff/sort_slice.toml --only power,clocks,slack,electrical
-j 4`` on that database::

    PASS  power        3 of 3 items passed, 155 s
    FAIL  clocks       9 of 10 items passed, 229 s
            fail port_skew/func/SS/core_clk: 0.05913 ns (at most 0.0588), u_memory_access.memory_data[21]$_DFF_P_/CLK at 0.16, mean 0.2191; 2 of 414 port registers over
    PASS  electrical   13 of 13 items passed, 105 s
    PASS  slack        36 of 36 items passed, 105 s
    figures: power_mw=19.275 setup_slack_ns=0.034024 hold_slack_ns=0.011536

Clock slew at TT passed for the first time on a release 1.1 slice. Port
skew missed by 0.3 ps on two input port registers, the earliest of the
port-lead group, since the skew step had moved the mean 1 ps later.

Swap stage
----------

The top's last stage (``flow/common/eco_swap.tcl``) was run on a copy of
that database in a second checkout, with the top's settings (5% of the
period less 3 ps, hold margins 8 and 3 ps)::

    [INFO FLW-0970] eco_swap: core_clk mean 219.1 ps at SS, 7 port registers beyond 55.8 ps
    [INFO FLW-0960] eco_swap: clkbuf_leaf_134 BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R (port skew of in_index_q[3]$_DFF_P_, 56.2 to 48.0 ps ahead of the mean)
    [INFO FLW-0960] eco_swap: clkbuf_leaf_133 BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R (port skew of u_memory_access.memory_data[21]$_DFF_P_, 59.2 to 51.8 ps ahead of the mean)

After the flow's final report, ``--only power,clocks,slack``::

    PASS  power        3 of 3 items passed, 140 s
    PASS  clocks       10 of 10 items passed, 207 s
    figures: power_mw=19.274 setup_slack_ns=0.034024 hold_slack_ns=0.012829

with clock slew at TT 55.96 ps at worst, port skew 55.6 ps and clock skew
86.3 ps (all registers). The swap is now the slice's last stage too: the
second round writes the ``eco2`` variant and the swap ``eco``, which
sign-off reads.

==========================================  ==============  ==============  ============
Figure                                      Release 1.0     This trial      Target
==========================================  ==============  ==============  ============
Clock network at TT                         1.792 mW        1.119 mW
Registers at TT                             1.673 mW        1.410 mW
Clock network and registers                 3.466 mW        2.529 mW        2.6 mW
Mean insertion at SS                        291.3 ps        219.1 ps        230 ps
Skew at SS, port lead aside                 56.2 ps (all)   50.1 ps         40 ps
Clock slew at TT                            46.5 ps         55.96 ps        60 ps
Port skew at SS                             41.9 ps         55.6 ps         58.8 ps
Chain pairs over 16.3 ps at FF, lead aside  -               1 of 2,631      0
Setup at SS / hold at FF                    +4.7 / +13.8    +34.0 / +12.8
Routed utilization                          54.47%          52.97%          53 to 55%
==========================================  ==============  ==============  ============

Outline
-------

Routed cells of the trial: 3,308.0 um², 52.97% of the release 1.0 core.
By the outline rule (specification, Slice outline), the outline is
derived again at 54% from that figure: core side 106.65 um, die side
108.81 um, 11,839.6 um², inside the die-area window of 11,780 to
12,255 um², so that goal needs no pending row. The top's routed
utilization on its own outline stays inside its window (54.22%, r47), so
the top keeps release 1.0's outline and places the smaller slices in it.

The slice was started again from its floorplan on the new outline with
``make slice-eco NUM_CORES=8`` (commit 5c4d26b). Its figures are recorded
in the run that follows it.

Skew attempts so far, with the port lead aside: r37's tree 35.7 ps (at
2.91 mW), r42 56.5 ps, r43's skew step 44.0 ps (with five gate pins over
the slew limit), r46 and this trial 50.1 ps with every clock pin under
the limit. The tails are a write-data leaf and the bucket gates of the
offset update (240 to 250 ps) against the quantizer's stage 1 leaves
(199 ps).
