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
below its minimum on any axis. The rejection sets a bit of the ``ERROR``
register and increments ``REJECTS``. Ingest then discards beats (accepting
them with ``prim_ready`` high) until the next beat with ``prim_first`` high.
Beats with ``prim_first`` low that arrive while a header is expected are
discarded in the same way. A beat with ``prim_first`` high during ingest is
taken as a primitive of the current batch and sets ``ERROR.FRAME``.

``prim_ready`` is low while the core is in reset, while the scale factors are
computed (Section 3.1), from the batch's last primitive until its last node
has been accepted on the node link, while ``CTRL.ENABLE`` is clear and a
header is expected, and while a test-port request is pending and a header is
expected.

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

The batch time is counted in ``core_clk`` cycles from the cycle in which the
header is accepted to the cycle in which the node with ``node_last`` is
accepted, with ``node_ready`` held high and ``prim_valid`` never low within
the batch. The specification's limit is 6,200 cycles for 2,048 primitives,
less the scatter stall cycles of the slice that has the most (Section 4.4).
The budget is shown below.

==============================  =======  ===========================================
Phase                           Cycles   Basis
==============================  =======  ===========================================
Header and scale setup          24       three 16-step dividers in parallel
Ingest and key generation       2,060    one primitive per cycle, pipeline fill
Five sort passes                1,360    256 scatter cycles and 16 turnaround each
Merge and emit, worst case      2,710    Section 5.4, at most 3 closes per cycle
Total                           6,154    0.7% under the limit
==============================  =======  ===========================================

The emitter takes one cycle for each record, and one more for every three
closes beyond the first three that the record causes. A record that closes c
nodes thus costs at most 5/16 of a cycle per close beyond its first cycle
(c = 16), so 2,048 records and 2,047 closes take at most
2,048 + 2,047 x 5/16 = 2,688 cycles, plus 22 cycles of merge, bounds-store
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
which ``in_valid`` is high, between ``cfg_load`` and ``cfg_sort``, and holds
at most 512. ``cfg_sort`` comes at least 16 cycles after the last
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
slices (``cfg_load``) and then accepts the primitives at one per cycle. Each
primitive beat is written whole to the bounds store at its index: bank
``index[10:8]``, row ``index[7:0]``. Primitives are dealt in chunks of 64,
round robin, so index i goes to slice ``i[7:6]``, and each slice holds at most
512. The deal bus carries ``in_bounds`` and ``in_index`` to all four slices
with one ``in_valid`` each. After the last primitive and the key pipeline's
drain the top gives ``cfg_sort`` to all four slices in one cycle, so they
start their passes together.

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

Closed nodes enter a 12-entry register queue, up to three per cycle, and the
queue's head drives the link. A burst of 16 closes takes 6 cycles, in which the
link takes at most 6 nodes, so with ``node_ready`` high at most 11 nodes wait
and the queue never fills. When it cannot take a cycle's nodes because the
link is held off, further nodes go to the ``fakeram7_64x256``, which holds up to
64. While the SRAM holds nodes every new node goes through it, the emitter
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
the instructions below. Any other code acts as BYPASS.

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
while one is pending is ignored.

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
next header. SRAM contents survive a core reset.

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
``fab_rst_n`` and ``tck_rst_n``. Each is synchronized into the other two
domains. A reset of one domain leaves the other domains running.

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
  reset is refused in the same way.
* A fabric reset drops an access in flight. The core completes or drops it
  without effect on later accesses.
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
