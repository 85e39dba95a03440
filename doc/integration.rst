==================================
Bittern-BVH Integration Notes
==================================

1. Design
=========

The Bittern-BVH builder (``bvh_builder``) is delivered to the chip as one
hard macro. It contains four hardened sort slices (``sort_slice``), 16 SRAMs
inside the slices and 9 in the top, and is built on ASAP7 with RVT and LVT
cells only. Its function, registers and port behaviour are given in the
Bittern-BVH Builder Specification and the Bittern-BVH Interface
Specification. These notes give what the chip must provide and respect.

2. Deliverables
===============

The views below are delivered for both levels. They are build outputs and
are not kept in the repository.

=====================  ========================================================
View                   Content
=====================  ========================================================
GDS                    layout of ``bvh_builder`` with the slices merged, and
                       of ``sort_slice``
LEF                    abstract of ``bvh_builder`` for the chip floorplan
                       (outline, pins, obstructions, keep-out), and of
                       ``sort_slice`` as read by the top
Liberty                timing models at the slow and fast corner, with the
                       clock insertion delay to the port registers
Netlist                Verilog after scan insertion and routing
SPEF                   parasitics at each corner
SDC                    functional and shift constraints of each level
                       (``constraints/bvh_builder_func.sdc``,
                       ``constraints/bvh_builder_shift.sdc``,
                       ``constraints/sort_slice_func.sdc``,
                       ``constraints/sort_slice_shift.sdc``)
Technology setup       ``scripts/setup_platform.py``, which builds the copy
                       of the ASAP7 platform without SLVT views that every
                       flow stage reads
SLVT count             ``scripts/count_slvt.py``, which counts SLVT instances
                       in a netlist or database
=====================  ========================================================

The die has no SLVT implant, so the chip's own buffers at the builder's ports,
and any later ECO cell near it, must also be RVT or LVT. The chip's flow can
read the same platform copy to avoid SLVT cells altogether. The SDC files
count the port budgets from the mean clock arrival at the port registers, by
a procedure (``at_mean_arrival``) that the sign-off installation provides.

3. Clocks and Resets
====================

3.1 Clocks
----------

The builder needs the three clocks below. They are asynchronous to each
other, and the chip need not relate their phases.

===========  ==========  ============  ===========  =================================
Clock        Frequency   Period        Shift        Use
===========  ==========  ============  ===========  =================================
core_clk     850 MHz     1.176 ns      5.0 ns       slices, datapath, core registers
fab_clk      400 MHz     2.5 ns        5.0 ns       AHB-Lite slave
tck          25 MHz      40 ns         5.0 ns       test port
===========  ==========  ============  ===========  =================================

The frequencies hold at the slow corner (SS, 0.63 V, 100 C). The constraints
carry 35 ps of setup uncertainty and 8 ps of hold uncertainty on every clock,
which must cover the chip's jitter at the clock pins. All clock pins are on
the south edge.

3.2 Resets
----------

Each clock domain has its own synchronous, active-low reset. Each reset is
timed as an input of its own clock (Section 4), so the chip must drive it from
a register on that clock, such as the output of a reset synchronizer.

The resets and their minimum lengths are listed below.

============  ==========  ============  ==============================================
Reset         Clock       Minimum       Effect
============  ==========  ============  ==============================================
core_rst_n    core_clk    160 ns        the batch in flight is dropped, SRAM contents
                                        are kept
fab_rst_n     fab_clk     160 ns        the AHB-Lite slave returns to idle
tck_rst_n     tck         160 ns        the TAP goes to Test-Logic-Reset
============  ==========  ============  ==============================================

The minimum of 160 ns is four ``tck`` periods, because every reset is
synchronized into the other two domains and clears the handshakes there. All
three clocks must therefore run for the whole minimum length of any reset.
The resets can be asserted and released in any order, alone or together, and
a reset of one domain leaves the other two running.

While the core is in reset, ``prim_ready`` is low, an AHB-Lite access to a
core register gets an ERROR response, and a test-port poll returns the reset
code. A batch that a core reset cuts short never sends ``node_last``, so the
L2 side can drop its nodes when the next ``node_first`` arrives. The full
behaviour is given in the Bittern-BVH Builder Specification, Section 8.3.

4. Port Timing
==============

The chip must meet the port budgets below, which are the specification's
limits. An input must arrive no later than its maximum input delay after the
clock edge, and must not change before the edge. An output reaches its pin
early enough to leave the chip its maximum output delay before the next edge,
and the chip's wire and capturing register must fit in that time. The edge is
the mean clock arrival at the builder's port registers, which the delivered
Liberty places behind the clock pin by the insertion delay.

==================================================  =========  ==========  ==========
Ports                                               Clock      In (ps)     Out (ps)
==================================================  =========  ==========  ==========
``prim_valid``, ``prim_first``, ``prim_data``       core_clk   470
``prim_ready``                                      core_clk               470
``node_ready``                                      core_clk   590
``node_*`` outputs                                  core_clk               590
``ahb_*`` inputs                                    fab_clk    1,250
``ahb_*`` outputs                                   fab_clk                1,250
``tp_tms``, ``tp_tdi``                              tck        18,000
``tp_tdo``                                          tck                    18,000
``core_rst_n``                                      core_clk   470
``fab_rst_n``                                       fab_clk    470
``tck_rst_n``                                       tck        470
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``    core_clk   470         470
``scan_in[8]``, ``scan_out[8]``                     fab_clk    470         470
``scan_in[9]``, ``scan_out[9]``                     tck        470         470
==================================================  =========  ==========  ==========

The figures are maximum delays outside the builder. Every minimum delay is 0,
and hold is checked against it. In shift mode every scan input has 3,250 ps
and every scan output 1,250 ps outside, at the 5.0 ns shift period.

The builder is timed with a ``BUFx4_ASAP7_75t_L`` driving each input and a
5 fF load on each output. The chip should drive each input at least as
strongly and load each output no more, or place a repeater close to the pin.
The primitive budget of 470 ps assumes that the binning front end is adjacent
to the west edge. The node budget of 590 ps allows for the wire across the
GPU to the L2 write port.

5. Outline, Pins and Keep-Out
=============================

The builder's outline is 1.2 times as wide as it is high. It was frozen with
the RTL at 404.78 by 336.96 um, from the routed cell area at 54%
utilization. The delivered LEF gives the final outline. The primitive link's pins are
on the west edge, the node link's on the east edge, and AHB-Lite, the test
port, scan, clocks and resets on the south edge.

The builder leaves a square free for the GPU's thermal and process monitor.
Its figures are listed below.

============================  ===================================================
Item                          Value
============================  ===================================================
Size                          30 by 30 um
Centre                        40% of the builder's width, 55% of its height
Frozen outline                (146.91, 170.33) to (176.91, 200.33) um
Blocked                       placement, and routing on M1 to M4
Crossing it                   the builder's signals on M5 to M7 and its power
                              grid on M5 to M9
============================  ===================================================

No row, tap cell, rail or wire on M1 to M4 of the builder lies inside the
square. The monitor and its connections are not part of the builder. The
builder uses every layer from M1 to M9 over the rest of its outline, so no
chip wire can cross it.

6. Supply
=========

The builder has one supply, ``VDD`` with ``VSS``. Its supply pins are the M9
straps of its grid, 1.6 um wide at a pitch of 21.6 um across the whole
outline, and the chip feeds the builder through them. The static drop inside
the builder is held to 3% per rail from these pins, 2% in the top and 1% in
each slice. The chip's own drop up to the M9 pins adds to that and belongs to
the chip's budget. The power figures used for the drop analysis are given in
the Bittern-BVH Builder Specification, Section 11.3.

7. Test Port
============

The test port is an IEEE 1149.1 TAP on ``tck`` that reaches every SRAM of the
builder. TMS and TDI are sampled on the rising edge of ``tck`` and TDO changes
on the falling edge. The instruction register is four bits, and data
registers shift least significant bit first. The instructions, registers,
status codes and macro numbers are given in the Bittern-BVH Builder
Specification, Section 7.

The sequence below reads lane 1 of row 5 of bounds-store bank 3, which is
macro 19.

======  ==================================  ==================================================
Step    Scan                                Effect
======  ==================================  ==================================================
1       ``tck_rst_n`` low for 160 ns, or    the TAP is in Test-Logic-Reset, then Run-Test/Idle
        five ``tck`` cycles with
        ``tp_tms`` high, then one with
        ``tp_tms`` low
2       IR scan of 1110 (SET_ADDR)          the address register is selected
3       DR scan of 16 bits, 0x20B3          Update-DR loads macro 19, row 5, lane 1
4       IR scan of 1100 (SET_DATA)          the data register is selected
5       DR scan of 34 bits, 0x0_0000_0001   Update-DR gives a read request (code 01)
6       DR scan of 34 bits, all zero        a poll (code 00). The bits shifted out are the
                                            status in bits [1:0] and the last word read in
                                            bits [33:2]
======  ==================================  ==================================================

Step 6 is repeated while the status is busy (01). Okay (10) means that the
word shifted out is the lane that was read. The reset code (11) means that the
core was in reset and the request was dropped, so it must be given again once
the reset has ended. A write is the same sequence with code 10 and the data in
bits [33:2] in step 5.

A request waits while a batch is in flight and is served once the builder is
idle, and a pending request holds off the next batch header. A test access in
mission mode therefore stalls the primitive link between two batches until it
has been served.

8. Scan
=======

The builder has ten scan chains, with ``scan_in[9:0]``, ``scan_out[9:0]`` and
``scan_en`` on the south edge.

==========  ==========  =============================================================
Chain       Clock       Registers
==========  ==========  =============================================================
0 to 7      core_clk    the top's core registers, then chain i of slices 0 to 3
8           fab_clk     the fabric domain
9           tck         the TCK domain
==========  ==========  =============================================================

Shift runs at 200 MHz (5.0 ns) on all three clocks with ``scan_en`` high,
which also opens every clock gate. In functional operation ``scan_en`` must be
held low. Capture with ``scan_en`` low is covered by the functional
constraints, as long as each capture clock is no faster than its functional
clock. Each slice chain ends on a lockup latch. The ASAP7 scan flop has only
an inverted output, so the chain data inverts at every flop, and the pattern
tool must read the delivered netlist for the chain order and lengths.

9. Status
=========

The builder is not signed off yet. The README gives the targets of each level
against the measured results, and ``signoff/pending`` lists every open item
with its figure. The RTL is frozen, and so are the outlines: the top's die is
404.78 by 336.96 um and each slice is 112.32 um square. The routed top has
not been delivered yet, so its LEF, Liberty and insertion delay are still to
come. Inside a slice the clock reaches the registers 316.7 ps after its pin
at SS, with 86.9 ps of skew.
