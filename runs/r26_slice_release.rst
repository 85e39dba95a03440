=================================
r26: Release Run of the Slice
=================================

The slice's release run, on the database signed off in r17 and run whole
again in r20 (eco variant; nothing of the slice's layout changed since).
Scripts of commit 84d50ff.

``signoff run signoff/sort_slice.toml --release -j 4 --out
build/signoff/sort_slice_release`` took 11 minutes beside the top's
routing (r27)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       14 of 14 items passed
    SIGNOFF PASS sort_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report states ``release: true``. The record check compares the run's
figures with the slice's rows of ``runs/signoff.csv`` (r20) and finds all
14 within 2%: setup +4.7 ps at SS, hold +13.8 ps at FF, 20.2 mW.

The run's notes, as printed:

- rtl compares with ``scan_en`` at 0 and leaves the ``scan_out`` ports out;
  one of 9,658 compare points (``u_prefix.total[8]``) rests on 20,000 random
  cycles rather than a proof;
- drc ran the deck on 36 of the die's 121 windows; 12,457 markers in 11
  rules that stock blocks break too are not judged;
- power and IR count the SRAMs at what their Liberty states and are
  estimates;
- two mutants survive; the mutant check passes with them (below).

The slice views were written again in this session with a 288 ps slew
limit on every input pin (commit 6e8098c). The views are not read by the
slice's own run, whose inputs (netlists, database, GDS, constraints) are
those of r20.

Surviving mutants
-----------------

The two survivors were applied by hand to scratch copies of the RTL and run
in the slice bench, and in a lockstep bench that compares every output of
the real and the mutated slice in every cycle and reads back all 1,024 SRAM
words through the test port after each reset. No test written from the
specification tells either from the real slice:

- ``'!rst_n' stuck at 0`` in ``!rst_n || cfg_load`` (``slice_control``,
  ``data_valid``). The first reset edge sets the phase to idle, which stops
  the launch and clears ``sample_valid`` and then ``data_valid`` by the
  third edge. Resets of one or two cycles give different test-port reads
  in every seed, resets of three or more none. The specification's minimum
  reset is 160 ns (136 core cycles, or 32 at the 5 ns shift clock).
- The batch clock gate of the quantizer on the inverted clock. The batch
  origin and scale then load half a cycle early with the same value, which
  only a primitive taken in the ``cfg_load`` cycle or the one before can
  see. The real slice takes such primitives into the new batch, against
  the specification (Sort Slice, Slice ports: a primitive in the cycle of
  ``cfg_load`` is not taken), so no check from the specification passes on
  the real slice there either.

Both stay listed as survivors. The probe also found that ``cfg_load``
during ingest needs at least nine idle cycles after the last primitive, or
keys still in the pipeline join the new run, and that a primitive in the
``cfg_load`` cycle is taken when the slice is already ingesting. The top
gives ``cfg_load`` only before a batch's primitives (Top, Ingest and deal),
so no operation of the builder reaches it; it is listed as a weakness in
the design review (R20). No proof of either equivalence was run.
