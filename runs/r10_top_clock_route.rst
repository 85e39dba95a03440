======================================
r10: Top Clock Tree, Routing and GDS
======================================

The top was synthesized, placed and routed against the routed slice's views
of r09, on the outline that the synthesized area plus 20% gives (die 400.46
by 334.80 um). Eight threads to placement and ten in detailed routing.

Clock tree, first structure
---------------------------

With the slices on the tree builder's macro tree, the builder read their
insertion delay from the slice Liberty and balanced them by 88 delay
buffers in one chain ahead of the whole register tree. The top's clock gates
stayed on the early branch, so each gate was clocked about 290 ps before the
registers that drive its enable. A report on the tree, with the functional
constraints, showed the worst path::

    748.74 ^ u_emitter.current_last$_DFFE_PP_/CLK
   1719.90 ^ u_node_output.g_slot[10].u_gate.u_icg/ENA
   1632.48 ^ u_node_output.g_slot[10].u_gate.u_icg/CLK   (1,176 ps later)
   -203.99   slack (VIOLATED)

Setup was -204 ps (TNS -1,653 ps) and hold -76 ps after the tree.

Clock tree, slices fed from the root
------------------------------------

``pre_cts.tcl`` now holds the slices' clock pins off the tree builder, as it
does the SRAMs'. ``post_cts.tcl`` feeds each slice pin from the net behind
the port buffer through a buffer beside the pin, and ``repair_clock_nets``
repeats the long wires (18 buffers on 8 nets). The register tree and its
clock gates are then balanced by the builder alone, with no delay chain.
From the same placement, setup after the tree was +9.7 ps with TNS 0, and
hold -65.3 ps at the node SRAM's write-data pins, where the SRAM clock, on a
buffer of its own from the register tree, arrives about 80 ps after the
gated branch that launches the data. Hold repair inserted 10,781 buffers.

The flow's constraints leave ``scan_en`` switching. The crossing bounds held
it to the fabric and TCK registers within one core period, which its tree
misses by 400 ps, and setup repair spent its time on those paths alone. The
flow SDC now leaves those paths to the shift mode, which times them at the
shift period.

Global and detailed routing
---------------------------

Global routing had no overflow (10.2% of the resources used). Hold repair
at global route found 4,997 endpoints within the 15 ps margin and inserted
about two buffers a second, so it was stopped after 30 minutes and global
routing was run again without repair (``SKIP_INCREMENTAL_REPAIR``).

Detailed routing was killed by the kernel for memory twice. The first run
stopped 21 minutes in, at 27 GB, while the slice's sign-off run read the
RTL beside it. The second stopped 58 minutes in, at 28.8 GB, in its fourth
iteration (19,828, 3,053 and 2,229 markers after the first three), when a
clean-checkout CI run started beside it and its mutant proofs grew to 20 GB
in Yosys. The top therefore has no routed database, GDS or sign-off run
yet. Its detailed routing needs the machine to itself: about 29 GB of the
48, and over an hour on ten threads.

Cell area and outline
---------------------

At global route the standard cells took 8,699.6 um² (353.7 um² of taps),
54.96% of the core with the macros. That area, at 54%, gives the frozen top
outline of the specification: a 404.78 by 336.96 um die. This layout was
built on the smaller outline before it.
