=====================================
r01: Slice Size and the Bucket Count
=====================================

The slice was synthesized for each legal ``BUCKETS`` value to set the
parameter from the measured cell count, as the plan requires. Yosys read the
RTL of commit 4e1ff6d with ``read_slang -G BUCKETS=N``, ran ``synth``,
``dfflibmap`` and ``abc -D 1176`` against the ASAP7 LVT and RVT libraries at
SS, with the four SRAMs as black boxes. The counts below come from that run.

========  ======  ============  ==========  ================================
BUCKETS   Cells   Area (um²)    Passes      Note
========  ======  ============  ==========  ================================
32        14,605  1,997         6           nearest count below the plan
64        19,508  2,585         5           nearest to 22,000
128       29,339  3,761         5           33% over the plan
========  ======  ============  ==========  ================================

``BUCKETS`` stays at 64. The reference model confirms that 32 buckets would
also miss the batch time: six passes put the grouped-key emitter pattern at
6,334 estimated cycles, over the 6,200 limit even without stalls.

The flow's own synthesis (ORFS with the flow settings, scan flops not yet
inserted) counts 22,797 cells and 5,730 um² including buffers, for the same
RTL. No synthesis at 128 buckets went further than the count.
