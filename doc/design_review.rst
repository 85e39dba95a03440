==========================
Bittern-BVH Design Review
==========================

1. Scope
========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the slice
boundary and the corners, the clock and power plans, and the design's own
hazards. A second reading of the plan and the requirements added R11 to R14.
The plan's revisions at RTL freeze were reviewed once more against the
limits and the specification's timing, floorplan and power sections, which
added R15 to R18, and closure and its probes added R19 and R20. Each finding
below was shown by a failing case. R1 to R14
changed the plan before the RTL was written, and R15 to R18 changed it at
RTL freeze. The last column names the test or run that covers the finding,
by bench and run name (``bench:run``), make target or run record.

2. Findings
===========

The table lists every finding with its severity and fix.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 32 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every node written to and read back from the single-port node SRAM
       takes two cycles, so merge and emit need 4,094 cycles and the batch
       7,538, over 6,200.
     - high
     - A register queue feeds the link directly. The SRAM holds nodes only
       under back-pressure, and the emitter stalls while it drains.
     - ``bvh_builder_tb:workload`` (batch figure);
       ``bvh_builder_tb:backpressure`` (``node_ready`` low for over 76 nodes,
       then released, order checked)
   * - R2
     - With one close per cycle, balanced keys close 2,047 nodes on 1,024
       right-hand leaves, so the phase takes about 3,071 cycles and the batch
       6,515.
     - high
     - Several closes per cycle, a record pushed in the cycle of its last
       closes. R11 raised the count from two to three.
     - ``bvh_builder_tb:workload``; ``bvh_builder_tb:emitter``
   * - R3
     - A two-stage merge waits for the winner's next head to be compared, so
       one record leaves every two cycles (4,096 cycles for 2,048).
     - medium
     - One-cycle pick loop with the pairwise order of the four heads in flops,
       and a prefetch queue per run covering the slice round trip.
     - ``bvh_builder_tb:merge`` (one run wins 512 records in a row)
   * - R4
     - Without a leaf flag, a batch of three with leaf ID 0 gives the root two
       children with reference 0.
     - medium
     - Bit 31 of a reference marks a leaf, IDs are 31 bits, internal
       references are node indices.
     - ``bvh_builder_tb:sizes`` (IDs 0 and 0x7FFF_FFFF)
   * - R5
     - A batch of one primitive gives n minus 1 = 0 nodes, so no node carries
       ``node_last`` and the batch never ends.
     - high
     - One node with the leaf and an empty child, carrying ``node_first`` and
       ``node_last``.
     - ``bvh_builder_tb:sizes`` (counts 1, 2, 3, 64, 65 and 2,048)
   * - R6
     - After a test write a core reset alone leaves the TCK side's request
       up and the core's down, so the write replays or polling stays busy.
       A fabric reset mid-batch after an odd number of writes injects a false
       update.
     - high
     - Each reset is synchronized into the other domains, four-phase
       handshakes clear on both sides when either side is in reset, the
       fabric register file's request fields are left unchanged by the
       fabric reset, and ports refuse while the far side is in reset.
     - ``bvh_builder_tb:resets`` (each reset alone, in every cycle of a
       crossing, and an access in the first cycle after it) and
       ``make reset-race`` (timed, a fabric reset 400 ps after a register
       write's request edge at 48 core clock phases)
   * - R7
     - A core reset after beat 1,000 makes beat 1,001 a header with a count
       taken from ID bits, so framing is lost and counts over 2,048 overwrite
       storage.
     - high
     - ``prim_first`` flags the header, ingest discards beats until one, and
       counts outside 1 to 2,048 are rejected. ``node_first`` lets the L2 port
       drop a cut batch.
     - ``bvh_builder_tb:framing`` (reset mid-batch, counts 0 and 2,049)
   * - R8
     - Back-to-back batches never leave the builder idle, and with
       ``node_ready`` low the batch never ends, so a test access could wait
       forever.
     - medium
     - A pending test request holds off the next header, SRAMs keep their
       contents through a core reset, and request fields are captured when
       they cross.
     - ``bvh_builder_tb:testport`` (read pending during back-to-back batches,
       node SRAM read after a core reset)
   * - R9
     - A 105 um slice is 54.5% utilized at netlist area and 58 to 63% after
       the usual growth to routing.
     - medium
     - Both outlines are sized from the routed cell area and fixed at RTL
       freeze.
     - floorplan check of both routed layouts (first full pass)
   * - R10
     - If the slices start sorting apart, the slice with the most stalls can
       finish before the true critical slice, and the conflict-free batch time
       is under-reported.
     - low
     - The slices start sorting in one cycle, the workload batch is a full
       2,048, and the figure subtracts the largest stall count.
     - ``bvh_builder_tb:workload``; ``bvh_builder_tb:conflict`` (each slice's
       count against the model); ``make gate-workload`` (the workload on the
       gate-level netlists, each slice's count against the model)
   * - R11
     - 256 groups of eight keys, each split lower than the last, close seven
       nodes at every group boundary. At two closes per cycle, merge and emit
       take 2,902 cycles and the batch 6,346 with no scatter conflict.
     - high
     - Up to three closes per cycle (three chained unions), and a 12-entry
       register queue that holds the 11 nodes a full stack's burst can leave
       waiting. The model gives 2,596 emit cycles for this pattern.
     - ``bvh_builder_tb:emitter`` (the 2,048 pattern, figure
       ``emitter_pattern_cycles``)
   * - R12
     - The empty child was coded all ones, which is also the leaf reference of
       primitive ID 0x7FFF_FFFF, so that primitive would vanish from the tree.
     - high
     - The empty child is coded 0x7FFF_FFFF, with bit 31 clear. Node indices
       end at 2,046, so it is never a valid reference.
     - ``bvh_builder_tb:sizes`` (ID 0x7FFF_FFFF in every batch size)
   * - R13
     - A test read waits during a batch, then a core reset of about 200 ns
       clears the handshake. Polls are at least 1.36 us apart, so the reset
       can fall between two of them, and the next poll reports okay with the
       previous word.
     - medium
     - A request cancelled by a core reset leaves the reset code in the TCK
       domain until the next read or write request.
     - ``bvh_builder_tb:resets`` (a short core reset between two polls)
   * - R14
     - A full stack and equal keys were undefined. Folding the whole stack and
       joining the newest two give different trees, and equal keys could
       join either way.
     - medium
     - A full stack joins its newest entry with the current record, which
       keeps the current split level. Equal keys take level -1 and join from
       the right, with a strict comparison.
     - ``bvh_builder_tb:emitter`` (keys 4, 4, 4 and 4, 4, 5, and a batch that
       fills the stack)
   * - R15
     - Chain 9 ended on the falling-edge TDO register. At the first unload
       edge the last rising-edge register takes its predecessor's bit, and
       the TDO register then copies that new bit at the falling edge, so the
       captured bit of the last rising-edge register never reaches
       ``scan_out[9]``. With TDO first instead, the common shift input budget
       of 3,250 ps lets ``scan_in[9]`` arrive 750 ps after the falling edge
       that samples it (shift setup -854.6 ps at SS, r15).
     - high
     - The TDO register stays first in chain 9, and ``scan_in[9]`` gets a
       shift input budget of 1,250 ps outside, which ends before the falling
       edge, with its reason in the constraints.
     - ``make scan-shift-top`` (a captured pattern unloaded through chain 9,
       r18)
   * - R16
     - The specification planned 16,000 top cells, while the top's own logic
       synthesizes to 39,369 (r15), because the node queue, the emitter stack
       and the merge queues that the specification sizes hold most of its
       10,738 flops. The size check reads ``cells`` as the planned size and
       allows 1.5 times it, so the plan and the check disagreed, and raising
       ``cells`` to 80,000 would have let a 120,000-cell top pass.
     - low
     - The planned top size is corrected to 40,000 cells. ``cells`` stays at
       twice the first estimate (32,000), and 40,000 is within the check's
       48,000.
     - size check of the top's whole sign-off run (r18)
   * - R17
     - Run r13 read VDD 2.04% at slice 3's supply pin with the slices' power
       counted. Run r15 read VDD within the 2% share, but its macro power
       was 44.8 mW against 126.7 mW in r13. The difference is about four
       slices' worth at 20.2 mW each, so that result does not show the drop
       with the slices' current.
     - high
     - The top's grid over each slice is strengthened (M6 at 2.7 um, M7 at
       5.4 um), and a top IR result stands only when the analysis has read
       every slice's power.
     - static IR drop in the top's whole sign-off run after the slice's
       (``make signoff`` orders them), with the slices' power in the
       analysis (r18)
   * - R18
     - The minimum input delay is 0 from the mean arrival, so an input port
       register clocked up to 58.8 ps after the mean, within the port-skew
       limit, needs that much data delay at FF. Flat timing of r15 failed
       hold on such paths among others (-41.4 ps at SS, -23.8 ps at FF), and
       the ECO's delay cells then cost 143.6 ps of setup on ``prim_data``.
     - high
     - The input port registers are clocked ahead of the mean by their hold
       need at FF (28.6 ps), within the port-skew limit, and the lead comes
       out of the input share. Link-input hold must close at SS and FF with
       setup kept after the ECO.
     - the top's whole sign-off run on the database after the ECO stage, and
       ``make flat-timing`` (r18). In r23 the whole run meets hold (+17.2 ps
       at SS, +1.2 ps at FF) with setup kept (+13.5 ps); flat timing still
       misses it (-7.3 ps at SS, -11.8 ps at FF), since its mean arrival
       takes in the slices' registers, which slices 1 and 3 pulled 24 ps
       early. With the slices' clocks balanced (r27), the whole run reads
       +4.4 ps at FF on the link inputs and flat timing +13.9 ps at SS and
       +5.3 ps at FF.
   * - R19
     - The slices' Liberty views give their input pins no slew limit, and
       their setup and hold constraints are scalars, so neither the top's
       flow nor its whole run limits the slew into a slice. The top drives
       the slices' first cells with up to 645.3 ps at SS against Liberty's
       320 ps, mostly on the test port's memory-access bus (r22, r23).
     - high
     - Every input pin and bus of the slice's views carries a 288 ps
       ``max_transition``, so the top's repair buffers those nets and its
       whole run checks them. The top was rebuilt from synthesis on them.
     - ``make flat-timing``, which checks slew with the slices flat: 168
       pins over in r23, none in r27; the top's whole run checks the limit
       at the slices' pins (r27)
   * - R20
     - A ``cfg_load`` that reaches a slice while it is ingesting takes the
       primitive of its own cycle into the new batch, against the slice
       ports' rule, and keys still in the pipeline join the new run unless
       nine idle cycles come first. The specification gives a drain rule for
       ``cfg_sort`` but none for ``cfg_load``. Found while probing two
       surviving slice mutants (r26).
     - low
     - Open, listed: the top gives ``cfg_load`` only before a batch's
       primitives (Top, Ingest and deal), so no operation of the builder
       reaches the case. No RTL change is made after freeze for it.
     - the lockstep probe of r26 shows the case; ``make
       slice-ingest-check`` runs the twelve tests of ``bvh_builder_tb`` on
       the RTL with a monitor on every slice's ports, and fails if a
       ``cfg_load`` comes in a cycle with ``in_valid`` high or between the
       slice's previous ``cfg_load`` and its ``cfg_sort`` (r30)
