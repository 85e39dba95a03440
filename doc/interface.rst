======================================
Bittern-BVH Interface Specification
======================================

1. Ports
========

The top, ``bvh_builder``, has the ports below. Port names are fixed by
interface prefix, and AHB-Lite signals keep their AMBA names in lower case.

=================  ====  =====  ========  ======  =============================================
Port               Dir   Width  Clock     Edge    Function
=================  ====  =====  ========  ======  =============================================
core_clk           in    1      -         south   core clock, 850 MHz
fab_clk            in    1      -         south   fabric clock, 400 MHz
tck                in    1      -         south   test clock, 25 MHz
core_rst_n         in    1      core      south   core reset, synchronous, active low
fab_rst_n          in    1      fabric    south   fabric reset, synchronous, active low
tck_rst_n          in    1      tck       south   test reset, synchronous, active low
prim_valid         in    1      core      west    primitive beat valid
prim_ready         out   1      core      west    primitive beat accepted
prim_first         in    1      core      west    the beat is a batch header
prim_data          in    128    core      west    header or primitive beat
node_valid         out   1      core      east    node valid
node_ready         in    1      core      east    node accepted
node_first         out   1      core      east    first node of a batch
node_last          out   1      core      east    last node of a batch
node_data          out   256    core      east    two children
ahb_hsel           in    1      fabric    south   slave select
ahb_haddr          in    8      fabric    south   byte address
ahb_htrans         in    2      fabric    south   transfer type
ahb_hwrite         in    1      fabric    south   write (1) or read (0)
ahb_hsize          in    3      fabric    south   transfer size, 32-bit only
ahb_hwdata         in    32     fabric    south   write data
ahb_hready         in    1      fabric    south   previous transfer done
ahb_hreadyout      out   1      fabric    south   this slave's transfer done
ahb_hresp          out   1      fabric    south   OKAY (0) or ERROR (1)
ahb_hrdata         out   32     fabric    south   read data
tp_tms             in    1      tck       south   test mode select
tp_tdi             in    1      tck       south   test data in
tp_tdo             out   1      tck       south   test data out, changes on the falling edge
scan_en            in    1      -         south   scan shift enable
scan_in            in    10     -         south   scan chain inputs
scan_out           out   10     -         south   scan chain outputs
=================  ====  =====  ========  ======  =============================================

2. Link Transfers
=================

Both links transfer a beat in each cycle in which valid and ready are high.
The builder holds ``node_valid``, ``node_first``, ``node_last`` and
``node_data`` stable until the node is accepted, and it never lowers
``node_valid`` before then. ``prim_ready`` may change in any cycle, and the
sender may change or withdraw a beat that has not been accepted. No port
accepts a transfer while the logic behind it is in reset.

The beat and node formats are given in the Bittern-BVH Builder
Specification, Section 2.

3. Registers
============

The register file answers AHB-Lite transfers with ``ahb_hsel`` high and
``ahb_htrans`` NONSEQ or SEQ, sampled when ``ahb_hready`` is high. Only
32-bit transfers (``ahb_hsize`` = 2) to word-aligned addresses are defined.
The registers are listed below. All except ``ID`` are in the core domain and
are reset by ``core_rst_n``.

=======  ============  ======  ===========  ========================================================
Offset   Name          Access  Reset        Function
=======  ============  ======  ===========  ========================================================
0x00     ID            RO      0x4256_4801  block identity
0x04     CTRL          RW      0x0000_0001  bit 0 ENABLE: headers are accepted while set
0x08     STATUS        RO      0x0000_0000  bit 0 BUSY: a batch is in flight; bit 1 TEST: a
                                            test-port request is pending
0x0C     ERROR         RW1C    0x0000_0000  bit 0 COUNT, bit 1 BOUNDS, bit 2 FRAME (Section 4)
0x10     BATCHES       RO      0x0000_0000  batches completed, wraps at 2^32
0x14     BATCH_CYCLES  RO      0x0000_0000  batch time of the last completed batch
0x18     NODES         RO      0x0000_0000  nodes accepted on the node link, wraps at 2^32
0x1C     REJECTS       RO      0x0000_0000  headers rejected, wraps at 2^32
0x20     STALLS0       RO      0x0000_0000  slice 0 scatter stall cycles of the last sort
0x24     STALLS1       RO      0x0000_0000  slice 1
0x28     STALLS2       RO      0x0000_0000  slice 2
0x2C     STALLS3       RO      0x0000_0000  slice 3
=======  ============  ======  ===========  ========================================================

Reserved bits read as zero and ignore writes. A write to a read-only
register is ignored with an OKAY response. Each transfer gets one of the
responses below.

=========================================================  ==============================
Transfer                                                   Response
=========================================================  ==============================
a word transfer to ID, any time                            OKAY, no wait state
to a core register, core running                           OKAY after wait states
to a core register while the core is in reset              ERROR
to a core register as the core enters reset                ERROR
to an offset above 0x2C                                    ERROR
with ``ahb_hsize`` other than 2 or an unaligned address    ERROR
IDLE or BUSY transfer                                      OKAY, no wait state
=========================================================  ==============================

An ERROR response takes two cycles, ``ahb_hresp`` high with ``ahb_hreadyout``
low and then high, as AHB-Lite requires.

``BATCH_CYCLES`` counts the batch time of the Bittern-BVH Builder
Specification, Section 2.3, also when ``node_ready`` is low in the batch.

A read returns the value that the register holds in a ``core_clk`` cycle
within the read's data phase. The register file follows events at the ports
with the latencies below. Each is the largest number of cycles of the clock
named, counted from the cycle of the event to the first cycle that shows the
result. An event on another clock or at a pin counts from the cycle of the
named clock in which it occurs. Each bound through a synchronizer allows one
cycle for its first stage to miss a change that comes close to its clock edge.

======================================================  ==============================================  ==========================
Event                                                   Result                                          Latency
======================================================  ==============================================  ==========================
A header is accepted                                    ``STATUS.BUSY`` set                             3 ``core_clk``, or 18 if a
                                                                                                        test request is served
                                                                                                        first
A header with a bad count or bounds is accepted         ``ERROR.COUNT`` or ``ERROR.BOUNDS`` set and     4 ``core_clk``, or 19 if a
                                                        ``REJECTS`` incremented                         test request is served
                                                                                                        first
A beat with ``prim_first`` high is accepted in ingest   ``ERROR.FRAME`` set                             3 ``core_clk``
A node is accepted                                      ``NODES`` incremented                           2 ``core_clk``
The batch's last node is accepted                       ``STATUS.BUSY`` clear, ``BATCHES``,             2 ``core_clk``
                                                        ``BATCH_CYCLES`` and ``STALLS0`` to
                                                        ``STALLS3`` updated
The ``tck`` edge that ends Update-DR of a request       ``STATUS.TEST`` set                             4 ``core_clk``
``STATUS.TEST`` is set while the builder is idle        ``STATUS.TEST`` clear                           15 ``core_clk``
The last node is accepted with a request pending        ``STATUS.TEST`` clear                           17 ``core_clk``
``core_rst_n`` falls at the pin                         an access to a core register gets ERROR         4 ``fab_clk``
``core_rst_n`` rises at the pin                         an access to a core register is served          4 ``fab_clk``
======================================================  ==============================================  ==========================

4. Outcome of Meeting Requests
==============================

Where requests can meet on one address or resource, the outcome is as below.

=============================================================  ==========================================================
Case                                                           Outcome
=============================================================  ==========================================================
A header arrives while ``CTRL.ENABLE`` is clear                waits with ``prim_ready`` low
A header arrives while a test request is pending               waits until the request has been served
A test request arrives while a batch is in flight              served after the batch's last node is accepted, and
                                                               at once for a macro above 24
A test request and a header arrive in the same cycle           the request is served first, the header waits
A test read or write is given while one is pending             ignored, the status stays busy
A write to ``ERROR`` with a bit set as an error occurs         the new error stays set
Counters read in the cycle in which they change                either value, never a mix of bits
``CTRL.ENABLE`` cleared during a batch                         the batch completes, the next header waits
A header with a bad count or bounds                            rejected: COUNT, BOUNDS or both set, ``REJECTS``
                                                               incremented once, beats discarded until the next header
A beat with ``prim_first`` high during ingest                  taken as a primitive, FRAME set
A beat with ``prim_first`` low while a header is expected      discarded
=============================================================  ==========================================================

5. Test Port
============

The instructions, registers and status codes are given in the Bittern-BVH
Builder Specification, Section 7. A poll is a SET_DATA shift with a check
code: it returns the status and the last word read, as they stand in its
Capture-DR state. The status follows the events below with the latencies
given, counted in ``tck`` cycles as in Section 3.

======================================================  ==================================================  =======
Event                                                   Status                                              Latency
======================================================  ==================================================  =======
Update-DR of a read or write with the builder idle      okay                                                8
``STATUS.TEST`` clears                                  okay                                                7
``core_rst_n`` falls at the pin                         reset code                                          4
``core_rst_n`` rises at the pin                         okay, or the reset code after a cancelled request   4
======================================================  ==================================================  =======
