=======================================================
r14: Slice with Gap-Split Clock Nets and Frozen Pins
=======================================================

The slice was built again from synthesis, with three changes, by
``make slice-views`` with four threads (scripts of commit d8eaf15).

State-table lookups
-------------------

``slice_key_walk`` takes each entry of its digit and next-state tables by
a constant part-select and an octant compare, in place of a part-select at
a computed offset. The two forms were proved equal before the change. The
sign-off command's Yosys read of the RTL, which had been killed for memory
past 32 GB, now passes: ``signoff run --only rtl`` took 175 seconds, 7 of 7
items.

Clock nets across SRAM gaps
---------------------------

The tree builder's clusters joined registers in two gaps of the SRAM row:
the write-data registers of SRAM 1 in the gap to its west were clocked from
buffers at the top of the narrow middle gap, so their nets ran down one gap,
under the SRAM and up the other. ``post_cts.tcl`` now splits each such net
by gap, top down from the port (``CLOCK_GAP_SPLIT``): the sinks of each
further gap move to a copy of the net's buffer, fed from the same net and
placed just below that gap's mouth, so that the copy keeps the tree's level.
Five nets were split, with five copies. The ECO's search for detouring
clock nets then found one net, against eight before.

Frozen pins
-----------

The first build on these scripts placed the pins again, so its LEF no longer
matched the slice that the top had been routed on. The pins are now frozen
in ``flow/sort_slice/pin_places.tcl``, written by ``make slice-freeze-pins``
from the pin placement of the r09 slice. With every pin placed the flow
skips its first placement, so ``place_for_scan.tcl`` (moved to
``flow/common``) places the cells for stitching, as at the top. All 428 pin
shapes of the new floorplan match the r09 slice's.

Results
-------

The build with placed pins (before freezing) read, in ``signoff run --only
clocks,slack,electrical``: clock slew within 60 ps at typical (36.4 ps,
against 106.1 ps in r09), setup +5.6 ps at SS and hold +10.5 ps at FF. The
ECO's hold margin was raised from 8 to 14 ps, since flat timing inside a
block reads a few ps worse than the block alone. The build with frozen pins
is the one recorded in r15.
