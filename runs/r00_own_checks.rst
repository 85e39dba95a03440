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
