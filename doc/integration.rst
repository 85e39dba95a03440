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

The die has no SLVT implant, so the chip's own buffers at the builder's
ports, and any later ECO cell near it, must also be RVT or LVT. Figures of
the top's closing layout run that are not yet measured are marked as such.

2. Outline and Placement
========================

2.1 Builder
-----------

The builder's die is 1.2 times as wide as it is high, and its core lies
2.16 um inside every edge. The outline is sized for 54% utilization from the
routed cell area of the frozen RTL (Bittern-BVH Builder Specification,
Section 10.3). The chip floorplan must take the exact outline from the
delivered LEF.

The outline is listed below.

=========================  ==============================================
Item                       Value
=========================  ==============================================
Die                        397.008 by 330.480 um
Core margin                2.16 um on every edge
Aspect                     1.2:1
Utilization                54%; 54.03% on the routed layout of run r27
Orientation in the chip    R0, with the pin edges of Section 3.1
=========================  ==============================================

2.2 Slices
----------

Each slice is a 109.62 um square, with its core 1.08 um inside
every edge. A 2 by 2 group of slices cannot clear the monitor keep-out, so
the slices form an L. Slices 0, 1 and 2 stand in a row along the north edge
of the core, flush with its east edge, and slice 3 stands under slice 2. All
four are placed in orientation R0 with their pins facing south, and the
channels between neighbours are 10 um, where the specification allows
12 um.

The slice positions are listed below.

=======  ==================  =======================================
Slice    Origin (um)         Placement
=======  ==================  =======================================
0        (45.792, 218.700)   north row, west
1        (165.456, 218.700)  north row, middle
2        (285.120, 218.700)  north row, flush east
3        (285.120, 98.820)   under slice 2, flush east
=======  ==================  =======================================

Each slice has 426 signal pins on M5 along its south edge, which the top
connects inside the builder. None of them is a pin of the builder.

2.3 SRAMs of the top
--------------------

The top's own SRAMs are placed as listed below.

====================  =========  ===================================  ============
Macro                 Count      Place                                Orientation
====================  =========  ===================================  ============
fakeram_256x128       8          4 by 2 array in the south-west       MY, pins
                                 corner of the core                   facing east
fakeram7_64x256       1          south-east corner, under slice 3     R0, pins
                                                                      facing west
====================  =========  ===================================  ============

The merge and emitter sit south of the keep-out, the ingest and deal logic
at the middle of the west edge, and the AHB-Lite and test-port logic at the
middle of the south edge.

3. Pins and Supply
==================

3.1 Signal pins
---------------

Every signal pin of the builder is on its west, east or south edge. The
groups are listed below.

====================================  =====  ========  ==========  ===============================  =====
Groups                                Edge   Layers    Pitch (um)  Centred on                       Pins
====================================  =====  ========  ==========  ===============================  =====
``prim_``                             west   M4, M6    0.192       the middle of the west edge      131
``node_``                             east   M4, M6    0.192       the band between the node SRAM   260
                                                                   and slice 3
``scan_``, clocks and resets,         south  M5        0.96        the middle of the south edge     112
``ahb_``, ``tp_``
====================================  =====  ========  ==========  ===============================  =====

On the west and east edges the pins alternate between M4 and M6. On the south
edge the groups follow from west to east in the order ``scan_``, clocks and
resets, ``ahb_`` and ``tp_``. The north edge has no pin. Each pin's place is
given by the delivered LEF.

3.2 Supply pins and straps
--------------------------

The builder has one supply, ``VDD`` with ``VSS``. Its supply pins are the M9
straps of its grid, which run north to south over the whole outline, and the
chip feeds the builder through them. The slices' supply pins are their own M5
straps, which the top joins from M6 and M7 inside the builder.

The straps are listed below.

=======  ==========================  ===========  =============  ===========
Layer    Use                         Width (um)   Spacing (um)   Pitch (um)
=======  ==========================  ===========  =============  ===========
M9       builder's supply pins       1.6          0.4            21.6
M8       top grid, power only        1.6          0.4            21.6
M7       top grid                    0.544        0.128          10.8
M7       over the slices             0.544        0.128          5.4
M6       top grid                    0.288        0.096          5.4
M6       over the slices             0.288        0.096          2.7
M5       top grid and slice pins     0.120        0.072          5.4
M5       over the top's SRAMs        0.120        0.072          2.7
M1, M2   rails on the rows           0.018                       0.54
=======  ==========================  ===========  =============  ===========

A ``VDD`` and a ``VSS`` strap make one pair in each pitch.

3.3 IR drop
-----------

The static drop limit of 3% per rail covers the path from the builder's M9
pins to every cell in a slice, and the drops of the two levels add on that
path. The 3% is shared out as listed below.

===========  ==================  ================  ==================
Level        Share of the 3%     Measured from     Measured
===========  ==================  ================  ==================
Slice        1%                  its M5 pins       0.33% (run r17)
Top          2%                  its M9 pins       1.25% (run r27)
Chip         none                                  
===========  ==================  ================  ==================

The builder uses the whole 3%, so none of it is left to the chip. The chip's
grid must hold the nominal supply at the M9 pins, and its own drop up to
them belongs to the chip's budget. The top's figure counts the power of
every slice. The SRAMs are counted at the specification's figures of 1.5 mW
(``fakeram_256x64``), 2.5 mW (``fakeram_256x128``) and 3.0 mW
(``fakeram7_64x256``), 47.0 mW for the 25 together, and the standard cells
with the activity of the top testbench's sustained workload.

4. Clocks
=========

4.1 Clock pins
--------------

The builder needs the three clocks below. They are asynchronous to each
other, and the chip need not relate their phases. Their pins are on M5 on the
south edge.

===========  ==========  ============  ============  =================================
Clock        Frequency   Functional    Scan shift    Use
===========  ==========  ============  ============  =================================
core_clk     850 MHz     1.176 ns      5.0 ns        slices, datapath, core registers
fab_clk      400 MHz     2.5 ns        5.0 ns        AHB-Lite slave
tck          25 MHz      40 ns         5.0 ns        test port
===========  ==========  ============  ============  =================================

The frequencies hold at the slow corner (SS, 0.63 V, 100 C). The constraints
carry 35 ps of setup uncertainty and 8 ps of hold uncertainty on every clock,
which must cover the chip's jitter at the clock pins.

4.2 Insertion delay
-------------------

Each clock reaches the builder's registers through the builder's own tree.
The port budgets of Section 5 count from the mean clock arrival at the
builder's registers, so the chip's registers at the other end of each port
must be clocked at that arrival. The chip's tree must therefore reach each
clock pin of the builder earlier than those registers by the insertion delay
below. Inside the builder, the slices' clock pins are driven early by the
slices' own insertion delay, so the slices' registers meet the top's.

The mean insertion delay from each clock pin to the builder's own
registers is listed below, in ps. The figures are the clock report's
(``make clock-report-top``) on the routed top of run r27 after its swap
stage, with its second whole run's parasitics, which equal the sign-off command's clock latency
at each corner. Both modes share one tree.

===========  =======  ===========  ===========
Clock        Mode     Slow (SS)    Fast (FF)
===========  =======  ===========  ===========
core_clk     func     630.6        365.0
core_clk     shift    630.6        365.0
fab_clk      func     196.6        114.0
fab_clk      shift    196.6        114.0
tck          func     337.9        198.3
tck          shift    337.9        198.3
===========  =======  ===========  ===========

The slices' registers are clocked 4.8 to 26.7 ps after the top's mean at
SS (6.0 to 22.4 ps at FF).

The delivered Liberty views carry the same delays in their arcs, and each
delivered SDC file states them for its mode in its header (Section 12).

5. Port Budgets
===============

5.1 Functional mode
-------------------

The chip must meet the port budgets below, which are the specification's
limits (Bittern-BVH Builder Specification, Section 9.3). An input must arrive
no later than its maximum input delay after the clock edge, and must not
change before the edge. An output reaches its pin early enough to leave the
chip its maximum output delay before the next edge.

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
``scan_in[7:0]``, ``scan_out[7:0]``                 core_clk   470         470
``scan_in[8]``, ``scan_out[8]``                     fab_clk    470         470
``scan_in[9]``, ``scan_out[9]``                     tck        470         470
==================================================  =========  ==========  ==========

The figures are maximum delays outside the builder. Every minimum delay is 0,
and hold is checked against it. ``scan_en`` is held low in functional mode.
The primitive budget of 470 ps assumes that the binning front end is
adjacent to the west edge. The node budget of 590 ps allows for the wire
across the GPU to the L2 write port.

Every input of either level takes at most 288 ps of slew at each corner,
and each delivered Liberty view states it as the pin's ``max_transition``.
The budgets above are timed with a ``BUFx4`` driver at the pin.

5.2 Shift mode
--------------

In shift mode all three clocks run at 5.0 ns, ``scan_en`` is held high and
``tck_rst_n`` is held high. The budgets are listed below.

===============================================================  =========  ==========  ==========
Ports                                                            Clock      In (ps)     Out (ps)
===============================================================  =========  ==========  ==========
``prim_*`` and ``node_ready`` inputs, ``core_rst_n``,            core_clk   3,250
``scan_in[7:0]``
``prim_ready``, ``node_*`` outputs, ``scan_out[7:0]``            core_clk               1,250
``ahb_*`` inputs, ``fab_rst_n``, ``scan_in[8]``                  fab_clk    3,250
``ahb_*`` outputs, ``scan_out[8]``                               fab_clk                1,250
``tp_tms``, ``tp_tdi``                                           tck        3,250
``scan_in[9]``                                                   tck        1,250
``tp_tdo``, ``scan_out[9]``                                      tck                    1,250
===============================================================  =========  ==========  ==========

``scan_in[9]`` has the smaller input budget because chain 9 starts on a
register that takes data on the falling edge of ``tck`` (Section 7).

Sign-off holds ``scan_en`` constant in each mode. The layout was repaired with the paths from ``scan_en`` given four ``core_clk``
periods (4,704 ps) for setup, so the tester must change ``scan_en`` at least
that long before the next clock edge.

5.3 Drive and load
------------------

The builder is timed with a ``BUFx4_ASAP7_75t_L`` driving each input and a
5 fF load on each output. The chip should drive each input at least as
strongly and load each output no more, or place a repeater close to the pin.
The delivered Liberty views are written without the driving cell, so the
chip's own driver is timed with them.

6. Resets
=========

Each clock domain has its own synchronous, active-low reset. Each reset is
timed as an input of its own clock (Section 5), so the chip must drive it
from a register on that clock, such as the output of a reset synchronizer.

The resets and their minimum lengths are listed below.

============  ==========  ============  ==============================================
Reset         Clock       Minimum       Effect
============  ==========  ============  ==============================================
core_rst_n    core_clk    160 ns        the batch in flight is dropped, SRAM contents
                                        are kept
fab_rst_n     fab_clk     160 ns        the AHB-Lite slave returns to idle
tck_rst_n     tck         160 ns        the TAP goes to Test-Logic-Reset
============  ==========  ============  ==============================================

The minimum of 160 ns is four ``tck`` periods: two for the slowest
synchronizer that must see the reset and two to clear the handshake behind
it.

The chip resets the builder in the sequence below.

======  ==============================================  ====================================
Step    Action                                          Condition
======  ==============================================  ====================================
1       run ``core_clk``, ``fab_clk`` and ``tck``       all three run for the whole minimum
                                                        length of any reset
2       drive the resets low                            in any order, alone or together
3       hold each reset low                             at least 160 ns
4       release the resets                              in any order
5       start traffic                                   a batch header once ``prim_ready``
                                                        is high
======  ==============================================  ====================================

A reset of one domain leaves the other two running. The core registers leave
reset two cycles after ``core_rst_n`` rises at the pin. While the core is in
reset, ``prim_ready`` is low, an AHB-Lite access to a core register gets an
ERROR response, and a test-port poll returns the reset code. A batch that a
core reset cuts short never sends ``node_last``, so the L2 side can drop its
nodes when the next ``node_first`` arrives. The full behaviour is given in
the Bittern-BVH Builder Specification, Section 8.3.

7. Scan
=======

The builder has ten scan chains, with ``scan_in[9:0]``, ``scan_out[9:0]``
and ``scan_en`` on the south edge. Shift runs at 200 MHz (5.0 ns) on all
three clocks with ``scan_en`` high, which also opens every clock gate, and
the tester holds every reset inactive while it shifts. Each chain runs on one
clock, so no chain crosses between clocks.

The chains are listed below.

=========  ===============  =========  ==================================================  ========  ==========
Chain      Ports            Clock      Order from ``scan_in`` to ``scan_out``              Lockup    Length
                                                                                           latches
=========  ===============  =========  ==================================================  ========  ==========
0 to 7     ``scan_in[i]``,  core_clk   chain i of slices 0, 1, 2 and 3, then the top's     4         2,853 to
           ``scan_out[i]``             own core registers                                            2,858
8          ``scan_in[8]``,  fab_clk    the fabric-domain registers                         0         55
           ``scan_out[8]``
9          ``scan_in[9]``,  tck        the falling-edge TDO register, then the other       0         153
           ``scan_out[9]``             TCK-domain registers
=========  ===============  =========  ==================================================  ========  ==========

Each slice has eight chains of 385 or 386 cells, the lockup latch
included, and the top's own share of chains 0 to 7 is 1,313 or 1,314
registers a chain. Each slice chain ends on a lockup
latch (``DLLx1``) that is open while ``core_clk`` is low, so the next slice,
or the top's first register, takes the slice's last bit with a clock that
arrives late.

Chain 9 starts on the TDO register, which takes its data on the falling edge
of ``tck``. Placed after the last rising-edge register, it would copy that
register's new bit at the falling edge and lose its own captured one.
``scan_in[9]`` is therefore sampled 2,500 ps after the rising edge, and the
tester must drive it within 1,250 ps of that edge, which leaves 1,190 ps
inside.

Capture with ``scan_en`` low is covered by the functional constraints, as
long as each capture clock is no faster than its functional clock. The ASAP7
scan flop has only an inverted output, so the chain data inverts at every
flop, and the pattern tool must read the delivered netlist for the chain
order and lengths.

8. Test Port
============

The test port is an IEEE 1149.1 TAP on ``tck`` that reaches every SRAM of the
builder. TMS and TDI are sampled on the rising edge of ``tck`` and TDO changes
on the falling edge. The instruction register is four bits, and data
registers shift least significant bit first. The instructions, registers and
status codes are given in the Bittern-BVH Builder Specification, Section 7.

The 25 SRAMs are numbered as listed below. A lane is 32 bits, lane 0 in bits
[31:0], and a lane write into a wider word is a read-modify-write.

==========  ==================================================  =====  =====
Number      Macro                                               Rows   Lanes
==========  ==================================================  =====  =====
4s + m      slice s, SRAM m: 0 and 1 are buffer A, 2 and 3      256    2
            buffer B, bank 0 first
16 + b      bounds-store bank b                                 256    4
24          node output SRAM                                    64     8
==========  ==================================================  =====  =====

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

9. Monitor Keep-Out
===================

The builder leaves a square free for the GPU's thermal and process monitor.
No slice or SRAM overlaps it, and no row, tap cell, rail or wire on M1 to M4
of the builder lies inside it. The monitor and its connections are not part
of the builder.

The keep-out is listed below.

============================  ===================================================
Item                          Value
============================  ===================================================
Size                          30 by 30 um
Centre                        40% of the builder's width, 55% of its height
Corners                       (143.803, 166.764) to (173.803, 196.764) um
Clearance to the nearest      21.936 um (the north row)
slice
Blockages in the layout       a hard placement blockage, routing obstructions
                              on M1 to M4, and the rows cut round it
Blockages in the LEF          none on M1 to M4 and the implant layers inside the
                              square, every layer filled round it
Crossing it                   the builder's signals on M5 to M7 and its power
                              grid on M5 to M9
============================  ===================================================

The LEF abstract fills every layer that the builder uses, and the hand-off
cuts the square out of that fill on M1 to M4 and the implant layers, so that
the chip can see where the monitor goes. The LEF outline is still one
rectangle, so the chip's placer must be allowed to place the monitor inside
it.

10. Routing Layers
==================

The builder uses every layer from M1 to M9 over its outline, except M1 to M4
inside the keep-out, so no chip wire can cross it. The layers are used as
listed below.

=======  =================  =============  =================================  ====================
Level    Signals            Clock          Supply                             Pins
=======  =================  =============  =================================  ====================
Slice    M2 to M5           M2 to M5       rails on M1 and M2, straps on M5   signals and supply
                                                                              on M5
Top      M2 to M7           M4 to M7       rails on M1 and M2, straps on M5   signals on M4, M5
                                           to M9                              and M6, supply on M9
=======  =================  =============  =================================  ====================

M8 and M9 carry power only.

11. Technology Setup
====================

11.1 Restricted kit
-------------------

Every flow stage reads a run-time copy of the ASAP7 platform without SLVT
views, built by ``make platform``, which runs the technology setup script::

    python3 scripts/setup_platform.py --target build/platform/asap7

The kit is read from ``$FLOW_HOME/platforms/asap7`` unless ``--source`` names
another installation, and the copy lies under ``build/``. The script leaves
out of the copy:

* every file whose name marks it as SLVT (``SLVT``, ``_SL_`` or ``_SL.`` in
  the name), which takes the SLVT Liberty, LEF and GDS files and the SLVT
  cell maps for synthesis;
* every line that names an SLVT view in the kit's ``.mk``, ``.tcl`` and
  ``.cfg`` files;
* every LEF macro whose name ends in ``_SL``.

It then adds a guard to the copy's ``config.mk``, so that a Vt named in
``ASAP7_USE_VT`` whose LEF is absent stops make instead of falling back. The
copy is checked before it replaces the previous one: no SLVT file, Liberty
cell or LEF macro may remain, and the views of the three SRAMs that the
builder uses must be present. Each file left out is printed. The copy is
built again only when the kit or the script changes. RVT and LVT stay
unrestricted, and the kit's rule decks are used unchanged. The chip's flow
can read the same copy to avoid SLVT cells altogether.

11.2 SLVT count
---------------

The SLVT count reads any number of Verilog netlists (``.v``, ``.sv``) or
OpenROAD databases (``.odb``)::

    python3 scripts/count_slvt.py NETLIST...

It counts the instances whose cell name ends in ``_SL`` or whose library is
an SLVT one, and prints the count of each netlist and the total. It exits
with 1 on any SLVT instance, and also on a netlist that is missing, holds no
instance or has a statement that it cannot parse, so a count that cannot be
made never reads as zero. ``make slvt-final`` runs it on every netlist of
both levels, synthesized, routed and after the ECO, and the chip can run it
on its own netlist around the builder in the same way.

12. Hand-off Views
==================

``make handoff`` writes the views of both levels from the final databases
after the ECO stage, each level into its own folder
(``build/handoff/sort_slice/`` and ``build/handoff/bvh_builder/``). It
writes nothing into the checkout and fails on any view that is missing,
empty or not of its design, and on a top GDS without the slices' layout.
``make handoff-check`` repeats that check alone.

The views of each level are listed below, with ``L`` for the level's name.

======================================  =====================================================
File                                    Content
======================================  =====================================================
``L.gds``                               layout; the top's holds the slices' layouts
``L.lef``                               abstract, every used layer filled, with the
                                        keep-out cut out at the top (Section 9)
``L_slow.lib``, ``L_typical.lib``,      timing models, one session a corner, with the
``L_fast.lib``                          routed clock tree and no source latency
``L.v``                                 final netlist, without physical-only cells
``L_synth.v``                           synthesized netlist
``L_SS.spef``, ``L_TT.spef``,           parasitics of the final layout
``L_FF.spef``
``L_func.sdc``, ``L_shift.sdc``         constraints of each mode as the layout is timed
======================================  =====================================================

The Liberty views are written from a copy of the functional SDC without
``set_driving_cell``, because the timing model would otherwise count the
clock port's driving cell into every arc. The top's views are timed with the
slice's own hand-off views at the same corner. ASAP7 ships one set of RC
rules, and sign-off extracts its SS, TT and FF corners alike, so the three
SPEF files hold one extraction made with the kit's rules on the final
database. The SDC files are written after the final database and both
corners' parasitics are loaded. Their port delays then name a fixed
reference register clock pin in place of the mean-arrival procedure of the
source constraints, so they are read without the sign-off installation, and
the header of each gives the mean arrival of every clock at the slow and
fast corners.

The make variables below choose the databases and the folder.

===========================  ==========================================================
Variable                     Default
===========================  ==========================================================
``HANDOFF_DIR``              ``build/handoff``; a folder in the checkout outside
                             ``build/`` is refused
``HANDOFF_SLICE_DB``         ``build/flow/sort_slice/results/asap7/sort_slice/eco``
``HANDOFF_TOP_DB``           ``build/flow/bvh_builder/results/asap7/bvh_builder/eco``
``HANDOFF_SLICE_SYNTH``,     ``1_2_yosys.v`` in the database folder
``HANDOFF_TOP_SYNTH``
``HANDOFF_PLATFORM``         ``build/platform/asap7``
``HANDOFF_THREADS``          2
===========================  ==========================================================

Tool logs are kept under ``work/`` in ``HANDOFF_DIR``.

13. Estimates
=============

The kit's SRAM views are typical only, and their timing arcs carry a derate
of 10% each way at every corner. Every figure below rests on them and is an
estimate:

* setup and hold at the SRAM pins at the slow and fast corners, and the
  bounds-store read budget of the Bittern-BVH Builder Specification,
  Section 9.4;
* the clock insertion delay and skew at every corner, in so far as the SRAM
  clock pins load the register tree;
* the IR drop of both levels, which counts each SRAM at the
  specification's figure and not from a view.

The SRAM cells of the delivered GDS are empty, because the kit gives the
SRAMs as abstracts only, and the chip must merge their layout from its own
source.

14. Open Items
==============

Release 1.0 is commit cfb9d95. In a checkout of that commit whose build
folder started empty, ``make signoff`` gave SIGNOFF PASS from the sign-off
command at both levels on their databases after their ECO stages, every
own check passed, a release run of each level passed on the same
databases, and ``make handoff`` built every view of Section 12 (run r32,
after r29 had built the databases in that checkout).

Release 1.0.1 is release 1.0 with the fabric reset mend of the register
file (specification, Section 8.3). Its slice is release 1.0's, rebuilt
from an empty build folder with SIGNOFF PASS and every recorded figure
equal to release 1.0's (r64, and again with a release run in r66). Its
top is laid out again by release 1.0's flow and has no whole sign-off run
yet, so release 1.0.1 is not signed off, and the top's figures and views
in these notes are release 1.0's until it is. Every open item stands with
its figure and cause in the open-item list of the sign-off configuration
(``signoff/pending``).

With the slices flat, the project's flat timing of run r32 meets setup,
hold and every slew limit at SS and FF in both modes. The slices' inputs
take at most 288 ps of slew (Section 5.1), and their clock pins are
delayed so that their registers are clocked 4.8 to 26.7 ps after the top's
mean at SS.

The open items of integration are the following:

* The LEF outline is one rectangle round the keep-out (Section 9).
* The SRAM cells of the GDS are empty (Section 13).
* The scan chain order is given by the netlist only. No separate chain
  description is delivered.
* The paths from ``scan_en`` are repaired for four core cycles of setup
  and three of hold, which holds only if the tester changes ``scan_en``
  between shift pulses (Section 5.2). No check here covers that rule.
