=================================
r00: Own Checks on Bad Inputs
=================================

Each check that the project writes was run once on an input that must fail
it. The lines below are the checks' own output.

The SLVT count on the hand-written netlist with one SLVT inverter, and on the
two synthesized netlists of commit 95d3f75:

::

    tests/cases/netlist_with_one_slvt_cell.v: 1 SLVT of 2 instances (INVx1_ASAP7_75t_SL)
    total: 1 SLVT of 2 instances in 1 netlists                          (exit 1)
    .../sort_slice/base/1_2_yosys.v: 0 SLVT of 22797 instances
    .../bvh_builder/base/1_2_yosys.v: 0 SLVT of 39965 instances         (exit 0)

The floorplan and scan check on four bad inputs made in the build folder
from a placed top (the keep-out blockage moved 20 um east, a flow
configuration with ``MAX_ROUTING_LAYER`` M8, one signal wire added on M8, and
a missing database). Each run exits 1.

::

    FAIL keep-out placement blockage: expected (138.274, 160.824)-(168.274, 190.824); hard blockages (158.274, 160.824)-(188.274, 190.824)
    FAIL MAX_ROUTING_LAYER: M8 in build/bvh_builder_standin/config_m8.mk
    FAIL signal wire layers: 1 of 1 routed signal nets above M7, _00000_ on M8
    FAIL input database: build/bvh_builder_standin/missing.odb is missing

The reference model's self-test on scratch copies of the model with one rule
broken each: the strict comparison of the emitter's step 2 made non-strict
(``FAIL test_worked_examples``, 14 of 15 passed, exit 1), the forced close
removed (``FAIL test_forced_close``), and the scatter conflict rule inverted
(``FAIL test_scatter_conflict_rule``).

The case freshness step of ``make ci`` compares freshly generated cases with
the committed ones byte by byte. With one line appended to a committed case
file it stops:

::

    stale case file: slice_small.info.hex
    make: *** [Makefile:102: cases-check] Error 1

The slice-level floorplan check (``--level slice``) has been run only on a
top database, where every item failed as it should. It has not yet run on a
slice database.

The scan shift simulation (Icarus with the kit's cell models) on a chain file
with one flop left out of chain 3, and on a netlist with one SI pin moved to
the net before it. Both exit 1. On the placed slice all eight chains pass
(919 shift cycles, 31 s), and on the placed top all ten chains pass (6,114
shift cycles, 30 minutes), chain 0 holding 1,315 top cells and four slice
chains of 428.

::

    chain  3 ... 427 cells  latency 426  inversion 0  FAIL  249 of 493 bits wrong, 1 unknown, first at cycle 426, pattern found +1 cycles off and inverted
    chain  5 ... FAIL  240 of 492 bits wrong, 0 unknown, first at cycle 427, pattern found -1 cycles off and inverted

The four-state reset check (Icarus, all-X start, 160 ns resets) on a slice
RTL copy with the reset of ``mem_ack`` removed. It exits 1. Both levels'
RTL pass, with every control output known in all 3,403 samples after
release. The top's check first could not run, because Icarus rejects the
whole-array assignment of the emitter's level register, and that line is now
written per entry.

::

    mem_ack        FAIL  unknown in 2 of 3403 samples, first at 160.036 ns (x)

Flat timing and the clock report
--------------------------------

``scripts/flat_timing.tcl`` and ``scripts/clock_report.tcl`` were run on the
routed slice of r07 and on inputs broken from it. On the good inputs they
give the sign-off run's figures within 0.3 ps (setup +40.7 ps at SS, hold
-12.8 ps at FF on 4 endpoints, a real miss of that layout, so the flat run
exits 1 there). Each bad input below exits 1.

=============================================  ============  ==============================================================
Input                                          Script        Message
=============================================  ============  ==============================================================
Netlist with one cell renamed                  both          ``1 instances have no cell after linking``
SPEF cut in the middle of a line               flat timing   ``cannot read ... syntax error``
SPEF cut before its 10,000th net               flat timing   ``16965 loaded drivers lack parasitics``
Same SPEF                                      clock report  ``349 clock drivers lack parasitics``
One port net removed from the SPEF             flat timing   ``1 loaded drivers lack parasitics: {cfg_load (unannotated)}``
Clock tightened to 1,050 ps                    flat timing   ``setup worst slack -85.3 ps at 174 endpoints``
Top netlist without its SPEF                   both          ``SPEF of bvh_builder ... does not exist``
=============================================  ============  ==============================================================

Gate-level workload
-------------------

``scripts/gate_workload.py`` builds the top bench on the two netlists and
the RTL and compares batch cycles and each slice's stall count. On the top's
synthesized netlist with a routed slice it passed (6,249 cycles as on the
RTL, stalls 610, 610, 628 and 632 as in the model). Each bad input below
exits 1.

==============================================  ===========================================================
Input                                           Message
==============================================  ===========================================================
Slice netlist with one buffer input moved       bench mismatches, STALLS0 and STALLS1 read 608 against 610
Netlists older than the RTL                     batch cycles 6,248 against the RTL's 6,249
Model estimate in the case file changed by one  the case files give a model estimate of 5651 cycles, the model 5650
No top netlist                                  missing the top netlist ``.../6_final.v``
==============================================  ===========================================================
