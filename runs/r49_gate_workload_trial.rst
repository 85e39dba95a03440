=====================================================
r49: Gate-Level Workload on Release 1.1 Trial Netlists
=====================================================

``make gate-workload`` ran for the first time on release 1.1 netlists:
the top of r47 after its first ECO round (``GATE_TOP_NETLIST``, scratch
build) and the slice of r48 after its swap stage (``GATE_SLICE_NETLIST``,
second checkout), with two jobs, at commit ba10e5b. Both are trial
layouts; the netlists carry the release's gates (``ICGx*`` cells) and its
designed trees. The run took 926 s and failed::

    unknown: node_data unknown in 12 samples from 6929.0 ns  FAIL
    figure              zero  random unknown     rtl   model
    batch cycles        6249    6249    6249    6249       -  PASS
    largest stall        632     632     632     632     632  PASS
    zero: conflict-free batch time 5617 cycles, model estimate 5650
    gate_workload: 926 s, FAIL

From the zero and the random start, every node matched the bench's
expected data, and the batch took 6,249 cycles, as the RTL and release 1.0
did. From the four-state start, twelve nodes of the batch's last 670
(nodes 1376 to 1380, 1385, 1411, 1412, 1530, 1531, 2045 and 2046) came out
with 96 to 128 of their 256 data bits unknown, in whole 32-bit words, and
matched the expected data in every known bit; for example::

    MISMATCH 7123.6 ns [workload]: batch 0 node 1530: flags 00 data 000005f9b46e4a10d1bca4da3d84679700000584xxxxxxxxxxxxxxxxxxxxxxxx, expected flags 00 data 000005f9b46e4a10d1bca4da3d84679700000584be874a10d1bcb11f3d876c65

Release 1.0's netlists passed all three starts (r32). The unknown words
come from state that the zero and the random start both set to values
that do not reach the output, and that a four-state start leaves unknown.
Where it is held is not found yet: a register behind a clock gate whose
enable is unknown in some cycle is one candidate (a gated register holds
its unknown value where release 1.0's multiplexer would have fed it
back), an SRAM word read before it is written another. Design review G3
names this run as its covering check, so G3 stays open with it (pending
row ``release11_gate_workload``).
