==================================================
r30: Slice Ingest Check and Scan-Path Proof
==================================================

Two own checks were added after commit 814a42c. Neither changes the
design, its bench or its layout.

Slice ingest check
------------------

Design review R20 found that a ``cfg_load`` reaching a slice while it is
ingesting takes that cycle's primitive into the new batch, and that no
bench checked that the top never does so. A monitor of the slice's ports
(``tb/checks/slice_ingest_check.sv``) flags a ``cfg_load`` in a cycle with
``in_valid`` high, or in any cycle from the one after the slice's previous
``cfg_load`` through its ``cfg_sort`` (Specification, Slice ports). It
pauses after a scan shift until the slice's next reset, because a shift
loads arbitrary values into the deal registers.

The monitor was first bound inside ``bvh_builder_tb`` (commit f463e36).
The sign-off command's design check then failed the bench::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/bvh_builder_tb.sv:2320 bind sort_slice

so the bench went back to its form of commit 814a42c, and the monitor is
bound by an own check instead. ``make slice-ingest-check`` builds the
top bench on the RTL with the monitor bound to each slice, runs the
bench's twelve tests, and fails unless every test passes, all four slices
report, at least one ingest is seen and no violation is printed. On the
RTL of commit 814a42c it passed, with 4 (workload) to 168 (regs) slice
ingests a test::

    workload           4 ingests    0 violations  PASS
    regs             168 ingests    0 violations  PASS
    contention        80 ingests    0 violations  PASS
    slice_ingest_check: 12 tests, PASS

On a scratch copy of the RTL whose deal unit raises ``cfg_load`` to slice
1 in the fourth cycle of the drain, every test failed. In framing, testport
and resets the bench itself passed, and only the monitor failed::

    workload           4 ingests    1 violations  FAIL: bench did not pass (exit 0); 1 violations
        INGEST VIOLATION bvh_builder_tb.dut.g_slice[1].u_slice.ingest_check at 2859.4 ns: cfg_load while the slice ingests (in_valid 0)
    framing           32 ingests    7 violations  FAIL: 7 violations
    resets            84 ingests   21 violations  FAIL: 21 violations
    slice_ingest_check: 12 tests, 12 failed

What the check leaves out: it runs on the RTL only, not on the
gate-level netlists, and with one seed. It does not check ``in_valid``
without a ``cfg_load`` before it, the 16-cycle drain before ``cfg_sort``,
or a ``cfg_load`` while a slice is still sorting.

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
``make signoff``, as is ``make slice-ingest-check``.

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
