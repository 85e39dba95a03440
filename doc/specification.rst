=====================================
Bittern-BVH Builder Specification
=====================================

1. Design
=========

The Bittern-BVH builder turns a batch of up to 2,048 primitives into a
bottom-level tree of two-child nodes for the GPU's ray-tracing units. Each
primitive's centroid is mapped to a 30-bit key on a 3D Hilbert curve, the
keys are radix-sorted, and the sorted stream is cut into a binary tree at the
highest differing key bit of neighbouring keys.

The design has two levels. The sort slice (``sort_slice``) is a hardened
partition with four instances. It forms the keys of the primitives dealt to
it and sorts them. The top (``bvh_builder``) holds the four slices, the
bounds store, the merge, the emitter, the node output, the register file and
the test port.

The block is implemented on ASAP7 with RVT and LVT cells only, at a core clock
of 850 MHz at the slow corner (SS, 0.63 V, 100 C).

2. Batch Protocol
=================

2.1 Primitive link
------------------

Primitives arrive on the 128-bit valid/ready link ``prim_``. A beat is
transferred in each ``core_clk`` cycle in which ``prim_valid`` and
``prim_ready`` are both high. A batch is one header beat, flagged by
``prim_first``, followed by its primitive beats with ``prim_first`` low.

The header beat has the layout below.

============  =========  ===================================================
Bits          Field      Meaning
============  =========  ===================================================
[15:0]        min_x      batch bound, unsigned 16-bit fixed point
[31:16]       min_y
[47:32]       min_z
[63:48]       max_x
[79:64]       max_y
[95:80]       max_z
[107:96]      count      primitives in the batch, 1 to 2,048
[127:108]     reserved   zero
============  =========  ===================================================

A primitive beat has the layout below. Its position in the batch (0 for the
first primitive after the header) is its index.

============  =========  ===================================================
Bits          Field      Meaning
============  =========  ===================================================
[15:0]        lo_x       primitive bound, unsigned 16-bit fixed point
[31:16]       lo_y
[47:32]       lo_z
[63:48]       hi_x
[79:64]       hi_y
[95:80]       hi_z
[126:96]      id         primitive ID, 31 bits
[127]         reserved   zero
============  =========  ===================================================

A header is rejected when its count is 0 or above 2,048, or when a maximum is
below its minimum on any axis. The rejection sets ``ERROR.COUNT``,
``ERROR.BOUNDS`` or both, and increments ``REJECTS`` once. Ingest then
discards beats (accepting them with ``prim_ready`` high) until the next beat
with ``prim_first`` high. Beats with ``prim_first`` low that arrive while a
header is expected are discarded in the same way. While ``CTRL.ENABLE`` is
clear or a test request is pending, the discard waits with ``prim_ready`` low
as well. A beat with ``prim_first`` high during ingest is taken as a
primitive of the current batch and sets ``ERROR.FRAME``.

``prim_ready`` is low while the core is in reset, while the scale factors are
computed (Section 3.1), from the batch's last primitive until its last node
has been accepted on the node link, while ``CTRL.ENABLE`` is clear and a
header is expected, and while a test-port request is pending and a header is
expected. Because it is decided a cycle ahead, ``prim_ready`` is high only in
every other cycle while a header is expected and while the batch's last
primitive is outstanding, and it rises in the second cycle after the last
node is accepted.

2.2 Node link
-------------

Nodes leave on the 256-bit valid/ready link ``node_``. A node is transferred
in each ``core_clk`` cycle in which ``node_valid`` and ``node_ready`` are both
high. ``node_valid`` and the node's bits stay stable until the node is
accepted.

A node holds two children of 128 bits, child 0 (left) in bits [127:0] and
child 1 (right) in bits [255:128]. Each child has the layout below.

============  =========  ===================================================
Bits          Field      Meaning
============  =========  ===================================================
[15:0]        min_x      union of the bounds below the child
[31:16]       min_y
[47:32]       min_z
[63:48]       max_x
[79:64]       max_y
[95:80]       max_z
[127:96]      ref        reference, below
============  =========  ===================================================

A reference with bit 31 set is a leaf, and bits [30:0] carry the primitive
ID. A reference with bit 31 clear is an internal node, and bits [30:0] carry
the node's index. Nodes are numbered from 0 in the order in which they leave,
separately for each batch, so a child always leaves before its parent and the
root is the last node. The empty child has its bounds zero and its reference
``0x7FFF_FFFF``. It can never be a valid reference, because leaf references
have bit 31 set and node indices end at 2,046.

A batch of n primitives gives n minus 1 nodes. A batch of one primitive gives
one node whose child 0 is the leaf and whose child 1 is empty. The first node
of a batch carries ``node_first`` and the last carries ``node_last``, both in
the one node of a one-primitive batch. A batch that a core reset cuts short
never sends ``node_last``, so the L2 port can drop it.

2.3 Batch time
--------------

The batch time is the number of ``core_clk`` edges between the cycle in which
the header is accepted and the cycle in which the node with ``node_last`` is
accepted, so a last node accepted in the cycle after its header counts 1. For
2,048 primitives, with ``node_ready`` held high and ``prim_valid`` never low
within the batch, the batch time less the scatter stall cycles of the slice
that has the most (Section 4.4) is at most 6,200 cycles, the specification's
limit. The budget is shown below.

==============================  =======  ===========================================
Phase                           Cycles   Basis
==============================  =======  ===========================================
Header and scale setup          24       three 16-step dividers in parallel
Ingest and key generation       2,060    one primitive per cycle, pipeline fill
Five sort passes                1,360    256 scatter cycles and 16 turnaround each
Merge and emit, worst case      2,711    Section 5.4, at most 3 closes per cycle
Total                           6,155    0.7% under the limit
==============================  =======  ===========================================

The emitter takes one cycle for each record, and one more for every three
closes beyond the first three that the record causes. A record that closes c
nodes thus costs at most 5/16 of a cycle per close beyond its first cycle
(c = 16), so 2,048 records and 2,047 closes take at most
2,048 + 2,047 x 5/16 = 2,688 cycles, plus 23 cycles of merge, bounds-store
and node-output latency. This bound is not reached, because a close of a full
stack empties it and each such close needs a higher split level than the
last. The worst pattern found by search takes 2,642 emit cycles, and a random
batch about 2,200.

3. Key Generation
=================

3.1 Scale factors
-----------------

For each axis a, with extent ``e = max_a - min_a``, the top computes the
16-bit scale factor

    s = 0                              if e = 0
    s = min(65535, floor(2^24 / e))    otherwise

with one sequential divider per axis.

3.2 Quantization
----------------

For each axis the slice forms the centroid offset and quantizes it to
10 bits. All arithmetic is unsigned and exact.

    c = lo_a + hi_a                          (17 bits)
    d = 0 if c < 2 min_a, else c - 2 min_a   (17 bits)
    q = min(1023, floor(d s / 2^15))

A primitive outside the batch bounds is thereby clamped to the nearest face.
An axis with zero extent quantizes to 0.

3.3 Hilbert key
---------------

The key is ten 3-bit digits, most significant first. The walk starts in
state 0. At level i, from 9 down to 0, the octant is
``o = x[i] + 2 y[i] + 4 z[i]`` of the quantized coordinates, and the table
below gives the digit and the next state. The key is the ten digits in order,
the first in bits [29:27].

The table is the 3D Hilbert curve of Hamilton's compact Hilbert index (entry
point and direction transform, 12 reachable orientations). Consecutive keys
are always neighbouring cells.

=====  =========  =========  =========  =========  =========  =========  =========  =========
State  o = 0      o = 1      o = 2      o = 3      o = 4      o = 5      o = 6      o = 7
=====  =========  =========  =========  =========  =========  =========  =========  =========
0      0, 1       7, 2       1, 3       6, 4       3, 5       4, 5       2, 3       5, 4
1      0, 3       3, 6       7, 7       4, 6       1, 0       2, 0       6, 8       5, 8
2      4, 9       7, 4       3, 9       0, 10      5, 0       6, 0       2, 8       1, 8
3      0, 0       1, 1       3, 10      2, 1       7, 11      6, 9       4, 10      5, 9
4      6, 2       7, 0       5, 2       4, 7       1, 6       0, 11      2, 6       3, 7
5      2, 7       5, 10      3, 0       4, 0       1, 7       6, 10      0, 9       7, 6
6      2, 11      1, 11      5, 5       6, 5       3, 1       0, 4       4, 1       7, 10
7      4, 4       5, 1       7, 8       6, 1       3, 4       2, 9       0, 5       1, 9
8      6, 7       1, 10      7, 1       0, 2       5, 7       2, 10      4, 11      3, 11
9      6, 11      5, 11      1, 5       2, 5       7, 3       4, 2       0, 7       3, 2
10     2, 2       3, 3       1, 2       0, 8       5, 6       4, 3       6, 6       7, 5
11     4, 8       3, 8       5, 3       2, 4       7, 9       0, 6       6, 3       1, 4
=====  =========  =========  =========  =========  =========  =========  =========  =========

Each entry is (digit, next state).

4. Sort Slice
=============

4.1 Units
---------

The slice is a pipeline of the units below. Every slice input and output is
registered next to its pin.

======================  ======================================================
Unit                    Function
======================  ======================================================
Quantizer               centroid and quantization, three 17 x 16 multipliers,
                        three pipeline stages
Key walk                two table levels per stage, five stages, one key per
                        cycle
Histogram               counts the first digit while keys are written to
                        buffer A, and the next digit during each scatter
Prefix                  turns a histogram into bucket offsets between passes
Scatter                 reads two records per cycle from one buffer and writes
                        them to the other at their bucket offsets
Run output              streams the sorted run, one record per cycle
Memory access           serves test-port reads and writes of the four SRAMs
======================  ======================================================

4.2 Buffers
-----------

A record is a 30-bit key in bits [29:0] and an 11-bit index in bits [40:30]
of a 64-bit word. Bits [63:41] are zero. Each of the two buffers is a pair of
``fakeram_256x64`` macros, bank 0 holding the even record addresses and bank 1
the odd ones, at row ``address >> 1``. The slice's SRAMs are numbered 0 (A,
bank 0), 1 (A, bank 1), 2 (B, bank 0) and 3 (B, bank 1).

During ingest the slice writes the k-th key it receives to buffer A at
address k. The passes then alternate: A to B, B to A, and so on. With an odd
number of passes the sorted run ends in buffer B.

4.3 Passes
----------

``BUCKETS`` (32, 64 or 128) is a parameter of ``sort_slice`` with a default
value. Its digit width is w = log2(BUCKETS), and the number of passes is
ceil(30 / w): six for 32 buckets and five for 64 and 128. Pass p sorts on key
bits [w p + w - 1 : w p], the least significant digit first, with bits above
bit 29 taken as zero. Every pass is stable, so records with equal keys keep
the order in which the slice received them.

Before pass p the slice turns the histogram of digit p into offsets, the
exclusive prefix sum over the buckets. In pass p it reads the records in
address order, two per cycle (addresses 2j and 2j + 1), and writes each to
the other buffer at its bucket's offset, which then increments. Of a pair in
one bucket, the first record takes the lower address.

4.4 Scatter conflicts
---------------------

The two records of a pair conflict when their destination addresses have the
same bit 0, so both fall in one bank. A conflicting pair is written over two
cycles and costs one stall cycle. A pair of one record (the last of an odd
count) never conflicts, and neither does a pair in one bucket, whose
destinations are consecutive. The slice counts its stall cycles from the start of
the first pass to the end of the last, and holds the count until the next
sort starts (``sts_stalls``, readable as ``STALLS0`` to ``STALLS3``).

4.5 Slice ports
---------------

The slice's ports are listed below, all on ``core_clk``.

=======================  ====  ======  =====================================================
Port                     Dir   Width   Function
=======================  ====  ======  =====================================================
core_clk                 in    1       core clock
core_rst_n               in    1       synchronous reset, active low
cfg_load                 in    1       pulse: a new batch; takes cfg_origin and cfg_scale,
                                       clears the key count
cfg_origin               in    48      batch minimum, {min_z, min_y, min_x}
cfg_scale                in    48      scale factors, {s_z, s_y, s_x}
cfg_sort                 in    1       pulse: every key has been dealt; start the passes
in_valid                 in    1       a primitive in this cycle
in_bounds                in    96      bits [95:0] of the primitive beat
in_index                 in    11      the primitive's index in the batch
run_valid                out   1       a record of the sorted run
run_ready                in    1       the top can take records (see below)
run_key                  out   30      the record's key
run_index                out   11      the record's index
sts_busy                 out   1       keys held, passes running or run not yet sent
sts_stalls               out   16      scatter stall cycles of the last sort
mem_req                  in    1       pulse: a test access
mem_we                   in    1       write (1) or read (0)
mem_sel                  in    2       SRAM number, 0 to 3
mem_addr                 in    8       row
mem_wdata                in    64      write data
mem_ack                  out   1       pulse: the access is done
mem_rdata                out   64      read data, valid with mem_ack
scan_en                  in    1       scan shift enable
scan_in                  in    8       scan chain inputs
scan_out                 out   8       scan chain outputs
=======================  ====  ======  =====================================================

The slice has no ready on ``in_``: it takes a primitive in every cycle in
which ``in_valid`` is high, from the cycle after ``cfg_load`` until
``cfg_sort``, and holds at most 512. A primitive in the cycle of ``cfg_load``
is not taken, and the top never gives one there. ``cfg_sort`` comes at least 16 cycles after the last
``in_valid``, so the key pipeline has drained.

The run is sent after the last pass, one record per cycle in sorted order.
``run_ready`` is registered at the pin, and the slice starts a record only in
a cycle after one in which ``run_ready`` was high. A record is transferred in
every cycle in which ``run_valid`` is high, and the top must take it. After
``run_ready`` falls, at most four more records arrive. A slice that received
no primitive sends no record.

``mem_req`` is given only while ``sts_busy`` is low. ``mem_ack`` follows it by
at most 4 cycles, and the top gives no new request before it. A write writes
the whole 64-bit word.

``scan_out`` is driven low in the RTL. Scan insertion stitches the chains.

5. Top
======

5.1 Units
---------

The top contains the units below.

======================  ======================================================
Unit                    Function
======================  ======================================================
Ingest and deal         accepts the primitive link, computes the scale
                        factors, writes the bounds store and deals chunks to
                        the slices
Bounds store            eight ``fakeram_256x128`` macros, one 128-bit entry per
                        primitive
Merge                   four-way merge of the sorted runs
Emitter                 builds the tree from the merged stream
Node output             a 12-entry register queue that feeds the link, and
                        one ``fakeram7_64x256`` that holds up to 64 further
                        nodes under back-pressure
Register file           AHB-Lite slave on ``fab_clk``
Test port               TAP and memory-access controller on ``tck``
======================  ======================================================

5.2 Ingest and deal
-------------------

After a header is accepted the top computes the three scale factors, loads the
slices (``cfg_load``) and then accepts primitives offered back to back at one
per cycle (Section 2.1). Each primitive beat is written whole to the bounds
store at its index: bank ``index[10:8]``, row ``index[7:0]``. Primitives are
dealt in chunks of 64, round robin, so index i goes to slice ``i[7:6]``, and
each slice holds at most 512. The deal bus carries ``in_bounds`` and
``in_index`` to all four slices with one ``in_valid`` each. After the last
primitive and the key pipeline's drain the top gives ``cfg_sort`` to all four
slices in one cycle, so they start their passes together.

5.3 Merge
---------

The merge takes the four sorted runs and passes one record per cycle to the
emitter, in ascending key order. Of equal keys, the one from the lower slice
number goes first. Each run has an eight-entry prefetch queue, and the merge
picks only when every run that has records left has one in its queue.

5.4 Emitter
-----------

The emitter reads each record's bounds and ID from the bounds store and builds
the tree with a stack of at most 16 entries. An entry holds a subtree's union
bounds, its reference, and its split level.

For neighbouring keys a and b, the split level is the position of the highest
bit in which they differ (29 to 0), and -1 when they are equal. For the
records r(0) to r(n-1) in merged order, the right level of r(i) is the split
level of r(i) and r(i+1), and for the last record it is above every level
(the flush). The emitter processes each record as follows.

1. The current entry is the record's leaf: its bounds, reference
   ``{1, id}``, and its right level.
2. While the stack is not empty and the top entry's level is below the
   current entry's right level, the top entry is popped and closed with the
   current entry: a node is emitted with the popped entry as child 0 and the
   current entry as child 1. The current entry becomes that node (union
   bounds, reference ``{0, node index}``), and keeps its right level.
3. If the record is not the last and the stack holds 16 entries, the top
   entry is popped and closed with the current entry in the same way (a
   forced close). The current entry keeps its right level.
4. If the record is not the last, the current entry is pushed.

A batch of one primitive emits one node, the leaf and the empty child.

Because the comparison in step 2 is strict, equal keys (level -1) join from
the right. For keys 4, 4, 4 the nodes are (b, c) and then (a, (b, c)), and for
4, 4, 5 they are (a, b) and then ((a, b), c). A forced close joins the two
newest subtrees, so the stack never exceeds 16 entries and every batch still
gives n minus 1 nodes.

The emitter closes up to three nodes per cycle. A record that causes c closes
(forced ones included) takes max(1, ceil(c / 3)) cycles, and its push happens
in the cycle of its last closes.

5.5 Node output
---------------

Closed nodes enter a 12-entry register queue, up to three per cycle. The
queue's head moves into a link register that drives the link, with a skid
register beside it that holds one more node when ``node_ready`` falls. A burst of 16 closes takes 6 cycles, in which the
link takes at most 6 nodes, so with ``node_ready`` high at most 11 nodes wait
and the queue never fills. When it cannot take a cycle's nodes because the
link is held off, further nodes go to the ``fakeram7_64x256``, which holds up
to 64. While the SRAM holds nodes every new node goes through it, the emitter
closes at most one node per cycle, and it stalls in each cycle in which the
SRAM is read, so the node order is kept. When both are full the emitter stops.

6. Register File
================

The register file is an AHB-Lite slave on ``fab_clk``. Its registers are listed in
the Bittern-BVH Interface Specification, Section 3. Every register except ``ID`` lives in the core domain,
and each access to one crosses by a four-phase handshake, with wait states on
``ahb_hreadyout``. An access to a core register while the core domain is in
reset gets an ERROR response.

7. Test Port
============

The test port follows the instruction set of the reference article on JTAG
memory programming by waveform (sections 5 to 7), with the register widths of
this design. The TAP is the IEEE 1149.1 state machine on ``tck``, with TMS
and TDI sampled on the rising edge and TDO changed on the falling edge. The
instruction register is four bits, captures 0101, resets to BYPASS and decodes
the instructions below. Any other code acts as BYPASS. Test-Logic-Reset,
when reached through ``tp_tms``, loads BYPASS and keeps the address register,
the last word read and a pending request.

==========  ======  ============  ===============================================
Name        Code    DR length     Function
==========  ======  ============  ===============================================
BYPASS      1111    1             one-bit bypass, captures 0
SET_ADDR    1110    16            macro number, row and lane
SET_DATA    1100    34            request code and data
==========  ======  ============  ===============================================

Data registers shift least significant bit first, TDI entering at the most
significant end. The address register holds macro [4:0], row [12:5] and lane
[15:13]. SET_ADDR captures the current address and loads the new one in
Update-DR.

SET_DATA shifts the request code in bits [1:0] and data in bits [33:2]. In
Update-DR, code 10 requests a write of the data to the addressed lane, code
01 a read of it, and 00 or 11 is a check that starts nothing. Capture-DR
loads the status in bits [1:0] and the last word read in bits [33:2]. The
status is busy (01) while a request is pending, okay (10) when none is, and
the reset code (11) as given in Section 8.3. A read or write request given
while one is pending is ignored. While the status is busy, bits [33:2] hold
the previous word or the new one. Only okay marks the new one.

Update-DR acts on the code that the register holds, so every SET_DATA scan
shifts all 34 bits. A shorter scan can start a read, or after a capture of
okay (10), a write of the last word read.

The 25 macros are numbered as follows.

==========  =========================  =====  =====
Number      Macro                      Rows   Lanes
==========  =========================  =====  =====
4s + m      slice s, SRAM m (4.2)      256    2
16 + b      bounds store bank b        256    4
24          node output SRAM           64     8
==========  =========================  =====  =====

A lane is 32 bits, lane 0 in bits [31:0]. A row or lane beyond the macro's
size is taken modulo its size, and a macro number above 24 is ignored (a
write does nothing and a read returns zero). A lane write into a wider word is
a read-modify-write. The request's address, data and code are captured into
the core domain when it crosses. A request waits while a batch is in flight
and is served once the builder is idle, and a pending request holds off the
next header. A request to a macro above 24 is answered at once, also while a
batch is in flight. SRAM contents survive a core reset.

8. Clocks, Resets and Modes
===========================

8.1 Clocks
----------

The three clocks are mutually asynchronous. Their SDC names are the port
names.

===========  ====================================  ==========
Clock        Functional                            Scan shift
===========  ====================================  ==========
core_clk     1.176 ns (850 MHz at SS)              5.0 ns
fab_clk      2.5 ns                                5.0 ns
tck          40 ns                                 5.0 ns
===========  ====================================  ==========

8.2 Crossings
-------------

Every crossing is a two-flop synchronizer behind the ``sync_bit`` wrapper, or
data qualified by one. Register accesses cross from ``fab_clk`` to
``core_clk`` and test requests from ``tck`` to ``core_clk`` by four-phase
handshakes: the request level is synchronized, the data is held stable while
it is high, and the acknowledge level is synchronized back.

8.3 Resets
----------

Resets are synchronous and active low, one per domain: ``core_rst_n``,
``fab_rst_n`` and ``tck_rst_n``. The handshakes all run between the core
domain and one other, so the core reset is synchronized into the fabric and
TCK domains, and the fabric and TCK resets into the core domain. A reset of
one domain leaves the other domains running.

============  ==========  ====================================================
Reset         Minimum     Effect
============  ==========  ====================================================
core_rst_n    160 ns      ingest waits for a header; slices, merge, emitter
                          and node queue are cleared; counters and CTRL are
                          reset; SRAM contents are kept
fab_rst_n     160 ns      the AHB-Lite slave returns to idle
tck_rst_n     160 ns      TAP to Test-Logic-Reset, IR to BYPASS, address and
                          data registers to zero
============  ==========  ====================================================

The minimum of 160 ns is four ``tck`` periods: two for the slowest
synchronizer that must see the reset and two to clear the handshake behind it.

The core reset is registered at the pin and reaches the core units and the
slices through a tree of registered copies, so they enter and leave reset two
cycles after the pin. ``prim_ready`` and ``node_valid`` are held low from the
first cycle after the pin register, so neither link can transfer while the
logic behind it is in reset. The data registers of the TCK domain include the
last word read, which a TCK reset clears. The TAP follows ``tp_tms`` from the
first rising edge of ``tck`` at which ``tck_rst_n`` is high.

A handshake is cleared on both sides when either side is in reset, so a reset
of one side neither replays nor loses a transfer silently.

* While the core is in reset, ``prim_ready`` is low, an AHB-Lite access to a
  core register gets an ERROR response, and a test-port poll returns the
  reset code.
* An AHB-Lite access in flight when the core enters reset ends with an ERROR
  response. A write so answered may or may not have taken effect.
* A test request pending when a core reset arrives is cancelled. A write so
  cancelled may or may not have taken effect, because the core can have
  written the word just before the reset. Polls then return the reset code
  until the next read or write request is given, so a short reset between two
  polls is never reported as okay. A read or write given while the core is in
  reset is refused in the same way. A core reset that finds no request
  pending leaves polls at okay once it has ended.
* A fabric reset drops an access in flight. The core completes or drops it
  without effect on later accesses. The reset leaves the access's address,
  write flag and data unchanged, so the core never takes them while they
  change.
* A TCK reset cancels a pending request. The core completes or drops it, and
  the next request after the reset is served normally.

8.4 Modes and scan
------------------

The modes are ``func`` and ``shift``, with one SDC each. Clock gating uses
integrated clock gates behind the ``clock_gate`` wrapper, with their test
enable on ``scan_en``. The slice has eight scan chains. Top chains 0 to 7
each run through the top's core registers and then through chain i of slices
0 to 3. Chain 8 holds the fabric domain and chain 9 the TCK domain. Each
slice chain ends on a lockup latch.

9. Timing Budgets
=================

9.1 Core cycle
--------------

Every budget in this section is taken from one ``core_clk`` cycle at the slow
corner (SS, 0.63 V, 100 C), as the sign-off timing sees it. The setup
uncertainty is taken off the period first, then the launching register's
clock-to-output and the capturing register's setup. What remains is the share
for logic and wire. Cells and nets carry a late derate of 5%, so the share
holds 5% less library delay than its face value. The register figures are
those of the LVT scan flop ``SDFHx1_ASAP7_75t_L``, which every functional
register becomes at scan insertion, read from the kit's SS Liberty at a 40 ps
slew on clock and data and a 2.9 fF load.

The core cycle divides as shown below.

===============================  ========  ==================================================
Item                             ps        Basis
===============================  ========  ==================================================
Period                           1,176     850 MHz
Setup uncertainty                35        the specification's limit
Clock to output                  81        77.5 ps in the Liberty, with the 5% late derate
Setup                            25        worst data arc in the Liberty
Logic and wire, derated          1,035     1,176 - 35 - 81 - 25
Logic and wire, library delay    986       1,035 / 1.05
===============================  ========  ==================================================

At this corner a two-input LVT gate (``NAND2x1``, ``NOR2x1``) takes 21 to
35 ps at a 40 ps input slew and 2.9 fF, so the share holds about 30 gate levels
before wire delay. Local clock skew and the derate on the clock branches below
their common point also come out of this share. They are known only once the
tree is built, and the routed figures replace this estimate at RTL freeze.

9.2 Slice ports
---------------

Every slice input and output is registered next to its pin, and the top
registers the other end of every slice connection as well. The slice's
constraints give each port 764 ps outside the slice (65% of the period),
counted from the mean clock arrival at the slice's registers. A slice
connection is thus one register-to-register path in flat timing, made of a
short stub inside the slice, a wire across the top and a register in the top.
Nothing but wire and repeaters sits on the top's part, so almost the whole
cycle goes to the longest wires of the design. These are the runs from
slices 2 and 3 to the merge south of the keep-out, about 240 um long in the
first floorplan (Manhattan length, Section 10), and the runs of slices 0 and
1, which detour around the keep-out.

The shares of a slice connection are derived from Section 9.1 as follows.

==============  ===============  =====================  ==========================================
Direction       Inside (ps)      Top's wire (ps)        Derivation
==============  ===============  =====================  ==========================================
Slice input     352              683                    inside 1,176 - 35 - 764 - 25, wire from the
                                                        top's register 764 - 81
Slice output    296              739                    inside 1,176 - 35 - 764 - 81, wire to the
                                                        top's register 764 - 25
==============  ===============  =====================  ==========================================

The inside share of an input covers the pin buffer and the wire to the
register beside the pin, and that of an output the wire from the register to
the pin. In shift mode the slice inputs keep 65% of the 5,000 ps period outside
(3,250 ps). The outputs get 25% (1,250 ps), because ``scan_out`` leaves lockup
latches that open on the falling edge, so only the second half of the period
is left for the slice's own side and the next slice.

The top drives every slice input with at most 288 ps of slew at each corner:
the 320 ps limit of the kit's cells, less a tenth for the slice's own wire
from the pin to its first cell. The slice's timing views state this limit on
each input pin, so that the top's repair and its sign-off check it. Views
without it let the top drive the slices' first cells with up to 645.3 ps at
SS, which only flat timing showed (run r22).

9.3 Top ports
-------------

The top's port budgets are the specification's limits, each counted from the
mean clock arrival at the port registers of its clock. The inside share of an
input runs from the pin to the setup of the first register, and that of an
output from the launching register to the pin. The minimum input and output
delay is 0 at every port, and every port is timed with a ``BUFx4`` driver and
a 5 fF load. The input port registers are clocked ahead of that mean
(Section 11.5), and the lead comes out of the inside share of their inputs.

The functional budgets and the shares they leave inside are listed below.

======================  ========  =======  ==========  ============  =============
Ports                   Clock     Period   Outside     Inside, in    Inside, out
======================  ========  =======  ==========  ============  =============
``prim_*``              core      1,176    470         646           590
``node_*``              core      1,176    590         526           470
``ahb_*``               fabric    2,500    1,250       1,190         1,134
``tp_tms``, ``tp_tdi``  TCK       40,000   18,000      21,940
``tp_tdo``              TCK       40,000   18,000                    1,884
``core_rst_n``          core      1,176    470         646
``fab_rst_n``           fabric    2,500    470         1,970
``tck_rst_n``           TCK       40,000   470         39,470
======================  ========  =======  ==========  ============  =============

All figures are in ps. ``tp_tdo`` changes on the falling edge of ``tck``,
20,000 ps after the edge that its budget counts from, which leaves
40,000 - 35 - 18,000 - 20,000 - 81 = 1,884 ps inside. Scan inputs and outputs
take the clock of their chain (chains 0 to 7 ``core_clk``, chain 8
``fab_clk``, chain 9 ``tck``) and 470 ps outside in functional mode. Their
setup is judged in shift mode only, where inputs get 3,250 ps outside and
outputs 1,250 ps, as at the slice.

``scan_in[9]`` is the exception. Chain 9 starts on the falling-edge TDO
register, which must come first in its chain. Placed after the last
rising-edge register, it would copy that register's new bit at the falling
edge and lose its own captured one. Its ``scan_in`` is therefore sampled
2,500 ps after the rising edge of the 5,000 ps shift clock, and the port gets
1,250 ps outside, which leaves 2,500 - 35 - 1,250 - 25 = 1,190 ps inside
after the uncertainty and the register's setup. With the common
3,250 ps budget the path would end 750 ps before the data arrived.

The node link has the smallest inside shares. ``node_valid``, ``node_first``,
``node_last`` and ``node_data`` leave the link register of the node output
beside the east pins. ``node_ready`` drives only that register's clock-gate
enable, the valid bits and the select between the queue head and a skid
register, which takes the next node while the link is held off.

9.4 Bounds-store read
---------------------

The emitter reads a record's bounds and ID from one of the eight
``fakeram_256x128`` banks. The bank select is registered one-hot with the
address, the eight read ports meet in an AND-OR mux beside the array (one AND
level and an eight-input OR for each of the 128 bits), and the capture
register follows the mux. The SRAM clock pins hang on the register tree
(Section 11.4), so the banks are clocked with the registers around them.

The read cycle divides as shown below.

===============================  ========  ==================================================
Item                             ps        Basis
===============================  ========  ==================================================
Period less uncertainty          1,141     Section 9.1
SRAM clock to output             240       218 ps in the typical view, with the 10% derate
Capture register setup           25        Section 9.1
Mux and wires from the banks     876       1,141 - 240 - 25
===============================  ========  ==================================================

On the address side the register's output has 1,141 - 81 - 50 = 1,010 ps to
reach every bank, the view's setup being 50 ps. The view also asks 50 ps of
hold at every input, so each SRAM input path needs at least 58 ps of delay at
the fast corner with the hold uncertainty. The SRAM view is typical only, so
every figure in this table is an estimate.

9.5 Known loops
---------------

The loops below close in one cycle by design and sit nearest the period
without SLVT. Each has the full logic share of Section 9.1 unless the table
splits it.

=====================  =====================================================  ===========
Loop                   What one cycle holds                                   Budget (ps)
=====================  =====================================================  ===========
Key walk stage         a lookup on the one-hot orientation state, and a       1,035
                       12-way select of the second lookups, which are
                       computed for every intermediate state in parallel
Scatter offset update  an AND-OR read of the offset array by the one-hot      1,035
                       digits, a carry-select increment by one or two, and
                       the write back (digits decoded and the same-bucket
                       compare made a stage earlier)
Merge pick             a compare of the new head with the other three, whose  1,035
                       pairwise order is kept in flops, and the pick
Emitter close          the unions of up to four boxes, with every pair        630
                       compared at once so the three closes are one compare
                       deep, read from the work and top-of-stack registers
Emitter stack          the compare of 5-bit split levels held in a shift      405
                       register, the pop count, and a small mux per slot
=====================  =====================================================  ===========

The two emitter rows share one cycle. The top three stack entries have their
own registers, and deeper entries stay in three banks by position modulo
three, so a pop reads at most one entry per bank. At placement the worst
emitter path has 75 ps of slack at SS with ideal clocks (run r06).

9.6 Crossings
-------------

Every path between two clocks ends on a ``sync_bit`` first stage, or on data
that a synchronized request or acknowledge qualifies. Each is bounded by a
maximum delay without clock latency, so that a first stage settles within one
cycle of the faster clock and held data is stable before the synchronized
level that qualifies it arrives. Hold has no meaning across asynchronous
clocks and is not checked there.

The bounds are listed below.

=======================  ==================  ==================
Between                  Functional (ps)     Shift (ps)
=======================  ==================  ==================
core_clk and fab_clk     1,176               5,000
core_clk and tck         1,176               5,000
fab_clk and tck          2,500               5,000
=======================  ==================  ==================

Each bound applies in both directions and is the period of the faster of the
two clocks in that mode.

9.7 Timing exceptions
---------------------

The functional constraints of both levels hold three kinds of exception
besides the crossing bounds of Section 9.6. Each is listed below with its
reason and with what shows that it is safe.

=================================  ============================================  ==========================================
Exception                          Reason                                        Shown by
=================================  ============================================  ==========================================
No hold across the three clocks    the clocks are asynchronous, and each         the crossings check of sign-off
                                   crossing ends on a ``sync_bit`` or on
                                   qualified data (Section 9.6)
No setup through the slices'       with ``scan_en`` at 0 no scan flop selects    ``make check-scan-paths-top`` and
``scan_out`` pins, and none to     its scan input, so these paths capture no     ``make check-scan-paths-slice``: every
the ``scan_out`` ports             functional value; shift mode times their      load of a chain net is a scan input, a
                                   setup at the shift period, and hold stays     lockup latch, a chain repeater, a slice
                                   checked in both modes                         ``scan_in`` or a ``scan_out`` port, and
                                                                                 every scan enable on those chains is
                                                                                 ``scan_en`` without inversion
Four core cycles of setup and      applies only in the flow's repair, where      not proved: it rests on the tester
three of hold from ``scan_en``     ``scan_en`` is left free so that placement    changing ``scan_en`` only between shift
                                   and repair see the shift paths;               pulses (Integration Notes, 5.2)
                                   ``scan_en`` changes only between pulses of
                                   the 5,000 ps shift clock. Sign-off holds
                                   ``scan_en`` at 0 by case analysis
=================================  ============================================  ==========================================

10. Floorplan
=============

10.1 Sizing
-----------

The core area of each level is the placed area (standard cells, SRAMs and
slices) over the utilization of 54%. The outlines are frozen with the RTL:
the standard-cell area is that of the routed layout of the frozen RTL, with
scan, the clock tree, hold buffers, repair and taps included. The SRAM and
slice areas are their outlines.

The SRAM outlines are those of the kit's LEFs, listed below.

===================  ===============  ===========  =======================  ===========
Macro                Size (um)        Area (um²)   Instances                Total (um²)
===================  ===============  ===========  =======================  ===========
fakeram_256x64       16.72 x 42.0     702.2        4 in each slice          2,809
fakeram_256x128      16.72 x 84.0     1,404.5      8 in the top             11,236
fakeram7_64x256      33.25 x 46.8     1,556.1      1 in the top             1,556
===================  ===============  ===========  =======================  ===========

10.2 Slice outline
------------------

The slice is square. Its core side is the square root of the core area,
rounded up to the 0.27 um row, and the die adds four rows (1.08 um) on each
side for the pins and the ends of the grid.

The table below compares the plan's estimate, the first synthesized netlist
(grown by an assumed 20%) and the frozen outline. The frozen outline takes
the routed cell area of run r15, which is the synthesized area grown by 23%.
With the core side rounded up to the row, the slice fills 53.8% of its core.

The outline was first frozen at 112.32 um from the routed slice of run r09
(3,726.8 um²). The state-table lookups of ``slice_key_walk`` were then
rewritten so that the sign-off read of the RTL fits in memory, which cut the
routed cell area to 3,407.6 um² and left that outline at 51.7%. The outline
was therefore derived again from run r15, and the top was built round the
new one.

================================  =============  ===================  =======================
Item                              Plan           First synthesis      Frozen (r15)
================================  =============  ===================  =======================
Standard cells                    22,000         22,787               21,077 synthesized
Routed cell area (um²)            4,000          3,576 (2,980 + 20%)  3,407.6 (2,759.7 + 23%)
SRAM area (um²)                   2,809          2,809                2,809
Core area (um²)                   12,609         11,823               11,512
Core side (um)                    112.32         108.81               107.46
Die side (um)                     114.48         110.97               109.62
================================  =============  ===================  =======================

The four SRAMs stand in a row along the north edge of the core, flush with
it. From the west they are SRAM 0 to 3 (Section 4.2) in orientations MY, R0,
MY and R0, so the pin edges of SRAMs 0 and 1 face each other across a pin
channel, and those of SRAMs 2 and 3 across another. Each buffer's two banks
thus share one channel. A pin channel takes 40% of the width that the SRAMs
leave free, rounded down to the site, and the middle gap takes the rest,
which for the frozen outline gives channels of 16.200 um and a middle gap of
8.180 um. SRAM 3 is flush with the east edge of the core.

The SRAM origins of the frozen outline are listed below.

=======  ===========  ==================
SRAM     Orientation  Origin (um)
=======  ===========  ==================
0        MY           (1.080, 66.420)
1        R0           (34.020, 66.420)
2        MY           (58.860, 66.420)
3        R0           (91.800, 66.420)
=======  ===========  ==================

All 426 signal pins are on the south edge, on M5. No region is fenced. The
pins on the south edge and the SRAMs on the north edge set the direction of
the data flow, from the key pipeline near the pins to the scatter and offset
logic under the SRAMs. Signals route on M2 to M5, and placement aims at a
density of 0.60.

10.3 Top outline
----------------

The top's die is 1.2 times as wide as it is high, and its core lies 2.16 um
inside every edge of the die. With core area A and margin m, the die height H
solves (1.2 H - 2 m) (H - 2 m) = A. The core width is then rounded to
0.432 um and the core height to 2.16 um.

The table below builds up the first estimate and the frozen outline. The
frozen outline takes the standard-cell area of the routed top of run r15
(8,418 um², taps, the clock tree and hold buffers included) and four slices
of the frozen 109.62 um outline. It replaces the first freeze, which had
112.32 um slices and the routed top cells of run r10 and gave a die of
404.78 by 336.96 um.

============================================  ====================  ====================
Item                                          First estimate        Frozen (r15)
============================================  ====================  ====================
Four slices                                   49,257 um² (110.97)   48,066 um² (109.62)
Eight bounds-store SRAMs and the node SRAM    12,792 um²            12,792 um²
Top cells                                     2,511 um²             8,418 um²
Placed area                                   64,560 um²            69,276 um²
Core area at 54%                              119,555 um²           128,289 um²
Core                                          379.30 by 315.36 um   392.69 by 326.16 um
Die                                           383.62 by 319.68 um   397.01 by 330.48 um
============================================  ====================  ====================

The frozen die is 397.008 by 330.480 um, and its core runs from
(2.160, 2.160) to (394.848, 328.320) um. After rounding, the placed area
fills 54.09% of the core, and the die is 1.2013 times as wide as it is high.
The slices take 69% of the placed area.

The first estimate counted 16,000 top cells at the slice's synthesized
average of 0.131 um² a cell, plus 20%. The top's own logic synthesizes to
about 39,400 cells (39,369 in run r15), because the node queue, the emitter
stack and the merge queues that Sections 5.3 to 5.5 size hold most of its
10,738 flops. The planned size of the top is therefore corrected to 40,000
cells. The limits keep ``cells`` at twice the first estimate, and the
sign-off size check allows 1.5 times that figure, which the planned sizes of
both levels meet.

The sizes of both levels are listed below in cells.

==========  ==============  ===================  ========  ===========  ==============
Level       First estimate  Synthesized (r15)    Planned   ``cells``    Size check
==========  ==============  ===================  ========  ===========  ==============
Slice       22,000          21,077               22,000    44,000       66,000
Top         16,000          39,369               40,000    32,000       48,000
==========  ==============  ===================  ========  ===========  ==============

10.4 Slices and keep-out
------------------------

The monitor keep-out is a 30 by 30 um square centred at 40% of the die's
width and 55% of its height. For the frozen outline it is centred at
(158.803, 181.764) um and spans (143.803, 166.764) to (173.803, 196.764) um.
It is a hard placement blockage with routing obstructions on M1 to M4, and
the rows under it are cut, so no cell, tap or rail is placed there. No slice
or SRAM may overlap it.

A 2 by 2 group of slices cannot clear the keep-out. The group is 229.24 um on
a side (two 109.62 um slices and a 10 um channel), while the core offers
141.64 um west of the keep-out, 221.05 um east, 164.60 um south and
131.56 um north. To clear the square the group must lie wholly on one of its
four sides, and no side offers 229.24 um. Nor can the 30 um square fit in the
group's 10 um middle channels.

The slices therefore form an L. Slices 0, 1 and 2 stand in a row along the
north edge of the core, flush with its east edge, and slice 3 stands under
slice 2. The positions for the frozen outline are given below.

=======  ====================  =======================================
Slice    Origin (um)           Placement
=======  ====================  =======================================
0        (45.792, 218.700)     north row, west
1        (165.456, 218.700)    north row, middle
2        (285.120, 218.700)    north row, flush east
3        (285.120, 98.820)     under slice 2, flush east
=======  ====================  =======================================

The script places the slices 10 um apart and rounds each origin down to the
placement grid, which widens a channel by less than 0.432 um. The channels
between slices 0 and 1 and between slices 1 and 2 are 10.044 um, and the one
between slices 2 and 3 is 10.260 um, the specification allowing 12 um. The
script stops if a channel is outside 0 to 12 um. The north row clears the
keep-out by 21.936 um and slice 3 by 111.317 um. The runs of slices 0 and 1
detour around the keep-out on M1 to M4 or pass over it on M5 to M7. All
slices are placed in orientation R0 with their pins facing south.

10.5 Macros and pins
--------------------

The bounds store is a 4 by 2 array in the south-west corner of the core. Bank
b stands in column b / 2 (rounded down) and row b mod 2, with 10 um between
the columns for the pins and 2.16 um between the rows. Every bank is in
orientation MY, so its pin edge faces east toward the emitter. The array spans
x 2.16 to 99.23 um and y 2.16 to 172.56 um. The node SRAM stands in the
south-east corner, flush with the east and south edges of the core, in
orientation R0, so its pins face west toward the node output logic, which
sits between it and slice 3. For the frozen outline it spans
(361.584, 2.160) to (394.834, 48.960) um. The top logic fills the rest of
the south-west L, with the merge and emitter south of the keep-out.

Every macro is placed exactly at its origin. In x, origins lie on a 0.432 um
grid, a common multiple of the site width (0.054 um) and the M5 pitch
(0.048 um), so that the slices' M5 pins stay on their tracks. In y, SRAM
origins lie on a 2.16 um grid, a common multiple of the M4 pitch and the row
height, and slice origins on the 0.27 um row. Macros carry a 2 um placement
halo and a 1.08 um row halo.

The top's pins are placed by interface as below.

==================  =====  ========  ==========  ==========================================  =====
Groups              Edge   Layers    Pitch (um)  Centred on                                  Pins
==================  =====  ========  ==========  ==========================================  =====
``prim_``           west   M4, M6    0.192       the middle of the west edge                 131
``node_``           east   M4, M6    0.192       the band between the node SRAM and slice 3  260
all others          south  M5        0.96        the middle of the south edge                112
==================  =====  ========  ==========  ==========================================  =====

On the west and east edges the pins alternate between M4 and M6. On the south
edge the groups follow from west to east in the order ``scan_``, clocks and
resets, ``ahb_`` and ``tp_``. Signals route on M2 to M7 and the clock from M4
up, and placement aims at a density of 0.55.

The 260 node pins span 49.760 um, and the band between the node SRAM and
slice 3 is 49.860 um for the frozen outline, which leaves 0.100 um. The
floorplan script stops if the pins do not fit. The remedy is to move the
node SRAM and not to tighten the pitch, because 0.192 um is the smallest
pitch on the tracks of both M4 (0.048 um) and M6 (0.064 um).

11. Power and Clock Structure
=============================

11.1 Slice grid
---------------

The slice's grid uses M1, M2 and M5 only, and its M5 straps are the slice's
supply pins, which the top joins from M6.

The slice's grid is listed below.

=======  ==================  ===========  =============  ===========  ===========================
Layer    Shape               Width (um)   Spacing (um)   Pitch (um)   Vias
=======  ==================  ===========  =============  ===========  ===========================
M1       rails on the rows   0.018                       0.54         to M2
M2       rails on the rows   0.018                       0.54         to M5
M5       straps, pins        0.120        0.072          5.4          to the SRAMs' M4 bars
=======  ==================  ===========  =============  ===========  ===========================

The SRAMs' supply pins are M4 bars across the whole macro. The slice's M5
straps run over the SRAMs and meet every bar, so the SRAM grid adds only the
M4 to M5 vias, with a 1.0 um halo.

11.2 Top grid
-------------

The top's grid rises from the rails to the M9 pins, over which the top is
fed. M8 and M9 carry power only.

The top's grid is listed below.

=======  ======================  ===========  =============  ===========  ===========================
Layer    Shape                   Width (um)   Spacing (um)   Pitch (um)   Vias
=======  ======================  ===========  =============  ===========  ===========================
M1       rails on the rows       0.018                       0.54         to M2
M2       rails on the rows       0.018                       0.54         to M5
M5       straps                  0.120        0.072          5.4          to M6
M5       straps over the SRAMs   0.120        0.072          2.7          to the SRAMs' M4, to M6
M6       straps                  0.288        0.096          5.4          to M7
M6       straps over the slices  0.288        0.096          2.7          to the slices' M5, to M7
M7       straps                  0.544        0.128          10.8         to M8
M7       straps over the slices  0.544        0.128          5.4          to M8
M8       straps                  1.6          0.4            21.6         to M9
M9       straps, pins            1.6          0.4            21.6
=======  ======================  ===========  =============  ===========  ===========================

The vias from M6 to M7, M7 to M8 and M8 to M9 get their own cut pitches
(0.34 by 0.08, 0.078 and 0.114 um), because the default via arrays above M6
break the cut spacing of the kit's rules. The kit gives M8 and M9 no
resistance, so the flow sets them to the values of the extraction rules
before its own drop analysis.

Every slice's current comes down from the M9 pins through the straps over
the slice to its M5 straps, so M6 over a slice has the pitch of the straps
over the SRAMs and M7 over a slice twice the core's density. At the core's
pitches the drop read 2.04% at slice 3's supply pin (run r13).

The grid over the slices has a halo of 0.54 um (two rows), less than the
1.08 um row halo of Section 10.5, so the core's M5 straps reach over the
last rail beside a slice. With equal halos they stopped short of it, and
that rail under slice 3 ran 98 um with no strap (VSS 3.22% in run r15).

11.3 IR drop
------------

The static drop limit of 3% per rail covers the path from the top's M9 pins to
every cell in a slice, and the drops of the two levels add on that path. The
limit is therefore split as 1% in the slice, measured from its M5 pins, and 2%
in the top, measured from its M9 pins. Each SRAM is counted at the
specification's figure.

The SRAM powers for IR are listed below.

===================  =============  ===========  ===========
Macro                Power (mW)     Instances    Total (mW)
===================  =============  ===========  ===========
fakeram_256x64       1.5            16           24.0
fakeram_256x128      2.5            8            20.0
fakeram7_64x256      3.0            1            3.0
===================  =============  ===========  ===========

A slice thus carries 6.0 mW of SRAM power, and the top with its slices
47.0 mW. The standard cells are counted with the activity of the top
testbench's sustained workload. The top's drop includes the current of every
slice (20.2 mW each in run r15), so a top result stands only when the
analysis has read the power of all four slices.

11.4 Clock structure
--------------------

``core_clk`` enters at the south edge, where a buffer beside the pin drives
the root of the tree. The top's tree drives its own registers and clock
gates and the SRAM clock pins. Each slice clock pin is held off the tree
builder and fed from that root by a buffer of its own beside the pin, with
repeaters on the long wires, so that it arrives ahead of the top's registers
by about the slice's own insertion delay. The four buffers share one chain of
repeaters from the root, and a slice that taps it near the root comes early:
slices 1 and 3 were clocked 80.1 and 101.5 ps ahead of the top's registers
at SS in run r23. After the tree, each slice pin that arrives more than 5 ps
before the top's mean register arrival less the slice's mean insertion delay
(291 ps at SS) is therefore delayed by clock buffers ahead of its own buffer
until it reaches that time. The registers of the slice and of the top then
meet in flat timing. This skew matters most at the slice
connections of Section 9.2, whose budgets count from the mean clock arrival
at the registers on both sides. The top is built against the routed slice's
views, because the slice's latency before routing differs from the routed
one.

The tree builder can also balance the slices itself, from the insertion
delay in their Liberty views, but it does so with a chain of delay buffers
ahead of the whole register tree. The top's clock gates stay on the tree
builder's early branch, so they were clocked about 290 ps ahead of the
registers that drive their enables, and those paths missed setup by 204 ps
after the tree (run r10). Fed from the root, the slices leave the register
tree and its clock gates balanced, and no path missed setup after the tree.

The tree builder puts SRAMs and hardened blocks on one tree of their own,
which would clock the SRAMs far from their registers. At both levels the
SRAMs' clock pins are therefore disconnected before the tree is built and
joined to the register tree afterwards, each through a buffer of its own fed
from the net that feeds the nearest leaf buffer, so that each SRAM is clocked
with the registers that feed it and capture its output while its 25 fF clock
pin stays off the leaf nets. Leaf clusters hold at most 12 sinks within
20 um, and the trunk has a buffer every 30 um, to keep every clock pin under
the 60 ps slew limit at the typical corner. ``fab_clk`` and ``tck`` enter at
the south edge and get small trees of their own near the register file and
the test port. Clock wires are estimated on M5. Clock gates are integrated
clock gates behind the ``clock_gate`` wrapper, with their test enable on
``scan_en``.

11.5 Skew targets
-----------------

A path from one register straight into the next, with no logic between them,
meets hold only through the launching register's clock-to-output delay. Scan
paths are of this kind, with QN driving the next register's SI. The skew
target of a level is the largest skew from launch to capture at which such a
path meets the sign-off hold check at FF with no delay cell on it. The
flow's own 15 ps repair margin covers the difference between its estimate
and the extracted layout, and is left out of the budget.

After scan insertion every rising-edge register of both levels is the LVT
scan flop ``SDFHx1_ASAP7_75t_L``. Its figures are read from the kit's FF
Liberty at 20 ps on clock and data and at 1.44 fF, the SI pin's 0.68 fF with
a short wire. The slews are half the 40 ps of Section 9.1, because the
flop's delay at FF is about half of that at SS. The target is derived as
shown below.

===============================  ========  ==================================================
Item                             ps        Basis
===============================  ========  ==================================================
Clock to QN, smallest            32.6      falling output, the rising one taking 34.3
Clock to QN, early derate        31.0      32.6 x 0.95
Hold of SI                       6.7       worst arc (D needs 5.6)
Hold uncertainty                 8         the SDC of both modes
Skew target                      16.3      31.0 - 6.7 - 8
===============================  ========  ==================================================

The capture clock may thus arrive at most
0.95 t(CQ) - t(hold) - U = 0.95 x 32.6 - 6.7 - 8 = 16.3 ps after the
launch clock. At SS, with the 40 ps slews of Section 9.1, the same path
leaves 0.95 x 67.0 - 10.3 - 8 = 45.4 ps, so the fast corner sets the
target. The RVT scan flop is slower (41.1 ps at FF) and serves as no
register.

The targets of the two levels are listed below.

==========  ===================  ====================================================
Level       Direct paths, FF     Port registers
==========  ===================  ====================================================
Slice       16.3 ps
Top         16.3 ps              within 5% of the period of the mean arrival of their
                                 clock (58.8 ps for ``core_clk``)
==========  ===================  ====================================================

No tree holds all of its registers within 16.3 ps, but two registers on one
leaf net differ only by the delay of the leaf wire between them, and the
derate below their common point applies to that wire alone. The trees are
built to these targets by putting both registers of a direct path on one
leaf net. Leaf clusters hold at most 12 sinks within 20 um (Section 11.4),
and after the top's tree its chains are reordered so that chain neighbours
share a leaf net, before any hold repair. The slice meets hold without the
reorder, and its chains keep the order of placement. A direct path whose registers still sit
on different leaves gets its delay from hold repair. The top of run r13 was
built without this order, and hold repair after its tree found 9,989
endpoints within the 15 ps margin, nearly all of them scan inputs driven
directly by a chain neighbour.

The minimum input delay of every top input is 0, counted from the mean
arrival at the port registers of its clock (Section 9.3). An input port
register clocked after the mean therefore needs that much data delay at FF,
and the delay cells that repair puts on the input cost setup at SS. The
input port registers are therefore clocked ahead of the mean by their hold
need at FF, with the wire from the pin taken as no delay:
t(hold, D) + U + M = 5.6 + 8 + 15 = 28.6 ps. The lead grows with the tree's
delay at SS and must stay within the port-skew limit at every corner. It
comes out of the inside share of the input in Section 9.3, which at the
limit of 58.8 ps leaves 646 - 58.8 = 587.2 ps for ``prim_*`` and
526 - 58.8 = 467.2 ps for ``node_ready``.

The routed trees' insertion delay and skew at the registers of each level
are reported by the project's clock report, and the flow reports the hold
buffers that repair inserts after the tree. The run records keep these
figures before and after the trees are built to the targets. Before, in the
first full pass (run r15), the slice's tree had an insertion delay of
332.1 ps and 93.8 ps of skew at SS. The top's registers had a mean
insertion delay of 545.5 ps and 123.7 ps of skew at SS, and the repair
after the top's tree had inserted 8,874 hold buffers (run r13), nearly all
of them HB4 delay cells on scan paths.

11.6 Scan clocks
----------------

In shift mode all three clocks run at 5.0 ns (200 MHz) and ``scan_en`` is
held high, which opens every clock gate through its test enable, so every
register shifts. The chains are those of Section 8.4, and each runs on one
clock (chains 0 to 7 on ``core_clk``, chain 8 on ``fab_clk`` and chain 9 on
``tck``), so no chain crosses between clocks.

Each slice chain ends on a lockup latch that opens on the falling edge. The
latch holds the chain's last bit for half a cycle, so the next slice or the
top's ``scan_out`` can take it with a clock that arrives late.

The tester holds every reset inactive while it shifts. The shift SDC states
this for ``tck_rst_n``, which also clears the falling-edge TDO register
synchronously: with the shift input budget of 3,250 ps that path would need
to settle in less than half of a 5 ns cycle.
