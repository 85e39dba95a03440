=====================================================
r22: Second Top ECO Round and Threshold-Voltage Swaps
=====================================================

Round D of r20 left the top 10.9 ps short of hold at SS (10.2 ps at FF) on
the link inputs and 2 pins over the slew limit. This record traces the
cause, adds a second ECO round and a last stage of threshold-voltage swaps,
and gives the whole run on the second round's database; the whole run on
the swapped database is r23. The first round's database
(round D of r20) is kept as the ``eco1`` variant, the second round's as
``eco2``, and the swapped database, which sign-off reads, as ``eco``.

Cause of the hold misses
------------------------

Round D's session read +10.12 ps of hold after its repair. A session that
loads its routed database with the round's own extraction (the flow's
``6_final.spef``) reads::

    u_ingest_deal.store_data[91]$_DFF_P_/D   -20.61 (VIOLATED)
    u_ingest_deal.store_data[90]$_DFF_P_/D   -15.44 (VIOLATED)
    u_ingest_deal.store_data[78]$_DFF_P_/D   -14.42 (VIOLATED)

The link-input paths run through buffers that round D's slew repair placed
(``wire17291``, then the port buffer ``input142``). Their nets were timed
from placement estimates during the repair, and the routed wires gave
less delay. The extraction of the routed round shows the misses, so a
second round that starts from it can mend them. That session reads hold
about 10 ps worse than sign-off on these paths (-20.6 against -10.9 ps),
and setup and slew alike (+6.73 ps against +6.7 ps; 325.0 ps on
``place12289/Y`` in both).

Second round
------------

The second round (``eco2``) runs the ECO script on the first round's
routed database and extraction with a slew margin of 5%, setup sized to a
margin of 10 ps and hold repaired to a margin of 8 ps. A hold margin of
15 ps found 193 endpoints, touched 178 cells and 356 nets, and was stopped
before routing; 8 ps found 19 endpoints. The repair read::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0043] Swapped pins on 1 instances.
    worst slack max 12.67
    [INFO RSZ-0046] Found 19 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 19 hold buffers.
    worst slack min 9.20

Routing only the 40 touched nets was tried first, with the ECO script's
new ``ECO_ROUTE_RETRIES``: on DRT-1231 the named pin's net loses its wires
too and routing starts again. Four attempts stopped on pins of untouched
nets::

    attempt 1   iteration 0, after 2 minutes   u_node_output.g_slot[7].stored[190]/SE
    attempt 2   iteration 0, after 11 minutes  u_node_output.g_slot[0].stored[217]/SE
    attempt 3   iteration 2, after 27 minutes  u_emitter.g_deep[5].stored[61]/D
    attempt 4   stopped by hand in iteration 0

The router reports DRT-1231 when a routing window rips up a net that keeps
wires and finds no access point of one of its pins inside the window. The
scan-enable nets reach every register, so they meet window edges
everywhere. The round then routed every signal net again along the kept
guides, as round D did: 0 violations after 53 minutes at 12 threads
(peak 31.9 GB), 713,689 um of wire, and 221,528 filler cells in the fill
session.

Whole run on the second round
-----------------------------

``signoff run signoff/bvh_builder.toml -j 8`` on the ``eco2`` database
(commit 587842f) read hold met at both corners, and two misses::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst place12289/Y 0.3248 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.002175 ns (at least 0),
            u_bounds_store.g_bank[1].u_sram.u_macro/rd_out[81] to
            u_test_access.test_rdata[17]$_SDFF_PP0_/D; 1 of 24021 endpoints miss

The second round's repair had sized that SRAM read to +12.67 ps, and the
wires routed again took 15 ps of it back; its slew repair had buffered the
other of the two nets and left ``place12289`` at 325 ps. Every other check
that had run by then passed: lock, size, placement, structure, design,
crossings, grid, equiv, parasitics, corners, coverage, LVS, bench, rtl,
macros, power, clocks, constrained, exceptions, sdc, IR, routing, gate
simulation and mutants.

Threshold-voltage swaps
-----------------------

A further routing round would move every wire again for misses of this
size. The new stage
``flow/common/eco_swap.tcl`` loads the routed and filled database with its
extraction and swaps regular-threshold cells for their low-threshold twins,
which have the same footprint and pins, so no cell or wire moves: every
cell on a path under 8 ps of setup, and the driver of each pin over
Liberty's slew limit. A swap that leaves an output of its cell less than
8 ps of hold is undone. The masters are swapped in the database, whose
callbacks update the timer; the resizer's ``replace_cell`` estimated the
swapped cells' nets afresh and dropped their extraction (it read 600 ps
of slew on unchanged wires). On the ``eco2`` database it swapped five
cells::

    _38017_     AO22x1_ASAP7_75t_R  to  AO22x1_ASAP7_75t_L   setup at u_test_access.test_rdata[17]
    place10131  BUFx5_ASAP7_75t_R   to  BUFx5_ASAP7_75t_L    setup at u_test_access.test_rdata[17]
    _55272_     OA211x2_ASAP7_75t_R to  OA211x2_ASAP7_75t_L  setup at u_test_access.test_rdata[17]
    _55287_     OA21x2_ASAP7_75t_R  to  OA21x2_ASAP7_75t_L   setup at u_test_access.test_rdata[17]
    place12289  BUFx3_ASAP7_75t_R   to  BUFx3_ASAP7_75t_L    slew at place12289/Y
    worst slack max 13.46

No swap was undone for hold. The stage's own session reads hold -2.12 ps
before and after the swaps, about 10 ps below sign-off's reading, as for
the second round. A first version of the stage swapped by
``replace_cell`` and read 785 ps of setup miss after it, for the reason
above; it was not used.

Slew at the slices' inputs
--------------------------

The first version of the stage tightened the slew limit by a margin with a
design-wide ``set_max_transition``, and that limit also bound the slices'
input pins, which no other check does. A probe with a design-wide limit of
320 ps, one corner at a time, read 168 slice input pins over it at SS
(worst 644.7 ps at ``g_slice[0].u_slice/mem_wdata[57]``) and 79 at FF
(573.9 ps). The worst pins lie on the memory-access bus of the test port
(``mem_wdata``, ``mem_addr``, ``mem_sel``), and a few lie on the
configuration and bounds inputs (``cfg_origin``, ``in_bounds``).
Each of those pins drives a cell inside the slice (``hold7366``, an
``HB4xp67``, behind ``mem_wdata[11]``) whose Liberty limit is 320 ps. The
whole run does not see it: the slices' Liberty views give their input pins
no slew limit, and their setup and hold constraints are scalars that do not
depend on the input slew. The flat-timing script now checks slew against
Liberty's limits with the slices flat, and reads it there (r23). It stands
in ``signoff/pending`` as the project's own item ``slice_input_slew``. The
swap stage keeps to Liberty's limits, as sign-off does.

Two trial copies of the slice's slow view, read by the top's timer on the
final database, show how the views can carry the limit. With a
library-wide ``default_max_transition`` of 288 ps (320 ps less 10% for the
wire inside the slice), the timer flagged one slice output pin
(``g_slice[2].u_slice/scan_out[1]``, 305.1 ps) and no input pin. With
``max_transition : 288`` on each of the 304 input pins, it flagged 217
slice pins at SS, the worst at 644.7 ps. The trial views were not used for
any run of record.
