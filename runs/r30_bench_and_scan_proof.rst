==================================================
r30: Slice Ingest Check and Scan-Path Proof
==================================================

Two checks were added after commit 814a42c (in f463e36 and 31e8306). Neither changes
the design or its layout.

Slice ingest check
------------------

Design review R20 found that a ``cfg_load`` reaching a slice while it is
ingesting takes that cycle's primitive into the new batch, and that no
bench checked that the top never does so. ``bvh_builder_tb`` now binds a
check to every ``sort_slice`` instance. A run fails if a slice's
``cfg_load`` comes in a cycle with its ``in_valid`` high, or in any cycle
from the one after its previous ``cfg_load`` through its ``cfg_sort``
(Specification, Slice ports). The check pauses after a scan shift until
the slice's next reset, because a shift loads arbitrary values into the
deal registers.

``signoff run signoff/bvh_builder.toml --only bench -j 2`` passed 17 of
17 items with the check in place, in 17.4 s of simulation for the twelve
runs. The runs checked between 4 (workload) and 168 (regs) slice ingests
each. Coverage read 99.765% of lines and 99.62% of branches, and the
mutant run 30 of 30 and 19 of 20, the same as r27.

On a scratch copy of the top whose deal unit raised ``cfg_load`` to slice
2 with a primitive and to slice 1 during the drain, all twelve runs
failed, for example::

    fail run/test=workload: BENCH FAIL, after: MISMATCH 610.9 ns [workload]:
        bvh_builder_tb.dut.g_slice[2].u_slice.ingest_check: cfg_load high while the slice is ingesting (in_valid 1)
    fail run/test=framing: ... MISMATCH 499.2 ns [framing]: ...g_slice[1]... (in_valid 0)

Eight gate-level runs on the final netlist of r27 (regs, workload,
framing, conflict, sizes, resets and backpressure, from random and
all-ones starts) passed with the same ingest counts as the RTL. The
sign-off command's whole gate-level set was not run with the check.

``make gate-workload`` failed at first on the check's summary line, which
its log reader did not know, and then on the Icarus build from the unknown
start, since Icarus has no ``bind``. The Icarus copy of the bench now
leaves bound checks out and says so in a note, and fails on a ``bind`` it
cannot remove. On the netlists of r27 it passed in 11 minutes: 6,249 batch
cycles from the zero, random and unknown starts, and 4 slice ingests
checked in each Verilator run (0 in the Icarus run).

What the check leaves out: the mutant runs flatten the slices, so the
check binds to nothing there and prints 0 ingests. It does not check
``in_valid`` without a ``cfg_load`` before it, the 16-cycle drain before
``cfg_sort``, or a ``cfg_load`` while a slice is still sorting.

Scan-path proof
---------------

The top's functional constraints cut setup through the slices'
``scan_out`` pins and to the ``scan_out`` ports, and the slice's cut setup
to its ``scan_out`` ports. ``scripts/check_scan_paths.py`` proves these
exceptions on the routed database: every load of a net on a chain from a
slice's ``scan_out`` (top) or ``scan_in`` (slice) is a scan flop's SI pin,
a lockup latch, a chain repeater, a slice ``scan_in`` pin or a
``scan_out`` port; the SE pin of each scan flop reached, and each slice's
``scan_en`` pin, comes from the ``scan_en`` port through buffers and
inverters such that SI is never selected with ``scan_en`` at 0 (read from
the cells' Liberty functions); and each ``scan_out`` port is driven from a
chain's last element through repeaters.

On the databases of r27 (top) and r17 (slice)::

    make check-scan-paths-slice
    starts          scan_in ports 8, scan_out ports 8
    loads           chain repeater 42, scan flop SI 8, scan_out port 8
    scan_out from   lockup latch 8
    check_scan_paths: PASS
    make check-scan-paths-top
    starts          scan_out ports 10, slice scan_out pins 32
    loads           chain repeater 28, scan flop SI 8, slice scan_in 24
    enables traced  scan flop SE 8, slice scan_en 24, on 30 nets back to scan_en
    check_scan_paths: PASS

Each check took under 4 s. On databases altered by odb calls it failed,
for example::

    FAIL net chain\[24\] loads pin B of _36488_ (NAND2x1_ASAP7_75t_R, no Liberty model read), which is no scan input, lockup latch or chain repeater
    FAIL g_slice\[2\].u_slice/scan_en is 1 while scan_en is 0 (8 times)
    FAIL cfg_scale_q\[32\]$_DFF_P_/SE is 1 while scan_en is 0, so SI is selected
    FAIL 0 slice scan_out pins found, 32 expected

A missing database or Liberty file, an unreadable ``next_state`` and a
database of the wrong level fail too. Both targets are now own checks of
``make signoff``.

What the proof leaves out:

- It reads the database, not the netlist that sign-off reads; the flow
  writes both from one session.
- The top's part stops at the slices' pins, and the slice's part is run on
  the slice's own database.
- The flow's repair gives the paths from ``scan_en`` four core cycles of
  setup and three of hold. That rests on the tester changing ``scan_en``
  only between shift pulses, which nothing here checks (Specification,
  Timing exceptions). Sign-off holds ``scan_en`` at 0.
- A truncated database stops OpenROAD with exit 134 and no FAIL line.
