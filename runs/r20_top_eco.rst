=======================================
r20: Top Routed Again and Its ECO Stage
=======================================

The top was routed again from its tree stage, which had been run again
with the mended chain reorder (``make check-top-cones``: 0 of 10,716
register cones changed). Its ECO stage took four rounds, and the last one's
database has not yet been judged whole. The slice's whole run was repeated first,
at commit 969d84a, and gave SIGNOFF PASS with every figure of r17 unchanged
(``runs/signoff.csv`` did not move).

Routing
-------

Detailed routing at eight threads took 70 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 713901 um.
    Total number of vias = 600321.
    [INFO DRT-0267] cpu time = 08:07:44, elapsed time = 01:07:04, memory = 25322.88 (MB), peak = 28573.72 (MB)

On the routed database, before any repair, the ECO session read::

    worst slack max 0.32
    worst slack min -38.53
    place11338/A                          320.00  659.80 -339.80 (VIOLATED)

The slew misses are on the long nets from the chains' new last registers
to the ``scan_out`` ports, and the hold misses on the link inputs
(``prim_data`` to ``u_ingest_deal.store_data``).

ECO rounds
----------

The table lists the three rounds.

=====  ========  ===============================================  ==========================================================
Round  Commit    Routing of the round                             Outcome
=====  ========  ===============================================  ==========================================================
A      969d84a   the 399 touched nets and 144 nets of cells       stopped in the router's third pass at DRT-1231 on
                 beside them; on DRT-1231 the named cell's        ``u_ingest_deal.deal_bounds[23]/D``, and in its retry on
                 nets again                                       ``u_run_merge.g_run[2].u_queue.g_entry[3].stored[3]/SE``
                                                                  and ``u_emitter.g_queue[0].stored[24]/D``; stopped
B      72ffc4d   every signal net along the kept guides           routed clean in 47 minutes at 14 threads (31.8 GB);
                 (``ECO_REROUTE_ALL``)                            whole run FAIL on setup, slew and port buffers
C      4d73f78   as B, with the barred cells applied, changed     routed clean, then crashed after filler placement
                 nets estimated and port buffers
D      314605e   as C, with the fill in a session of its own      routed clean and filled; not yet judged whole
=====  ========  ===============================================  ==========================================================

Round A shows that rerouting only the touched nets cannot finish here:
each stop names another register pin, none of them beside a changed
cell, and each one the router met only when its third pass ripped up
wires of the first routing. The likely cause is that pin access is
computed among the existing wires of other nets. Round B clears every
signal wire and routes them all again along the kept guides, as the first
routing did, and met no such stop.

The whole run on round B's database was stopped after 15 minutes, once
its timing and electrical checks had failed::

    FAIL  electrical   2 of 13 items passed, 350 s
            fail slew/func/SS: 39 pins over; worst wire17257/A 0.6151 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst wire17258/Y 26.22 fF (at most 23.04)
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  slack        35 of 36 items passed, 353 s
            fail setup/func/SS: -0.062899 ns (at least 0), prim_data[66] to
            u_ingest_deal.store_data[66]$_DFF_P_/D; 4 of 24021 endpoints miss

Lock, size, structure, placement, crossings, equiv, design, grid,
parasitics, corners, coverage, lvs, constrained, clocks, exceptions, sdc,
power, bench and macros had passed by then. Crossings, equiv and the bench
no longer show the reorder fault of r18.

The failing setup path shows the cause::

    1.1293 ^ prim_data[66] (in)
    1.2622 ^ hold17282/Y (HB4xp67_ASAP7_75t_R)
    1.4248 ^ wire17270/Y (HB1xp67_ASAP7_75t_R)
    1.6768 ^ hold17283/Y (HB4xp67_ASAP7_75t_R)
    1.7564 ^ input114/Y ... u_ingest_deal.store_data[66]$_DFF_P_/D

Three faults of the ECO script lie behind it, each mended in round C:

1. The flow's list of barred cells is applied by each stage's own script,
   and the ECO script did not apply it, so slew repair used
   ``HB1xp67`` delay cells as repeaters (31 of the round's 44 slew
   buffers). ``ECO_DONT_USE`` applies it.
2. With the extracted parasitics read and no estimate set, the repair
   timed every net that it changed with no wire (``EST-0027 no estimated
   parasitics. Using wire load models``). Hold cells legalized away from
   their nets then looked free of setup cost. ``ECO_ESTIMATE`` estimates
   changed nets from placement, and every other net keeps its extraction.
3. The mended chain reorder moves each chain's end port onto the new last
   register's output, which also drives logic, so every ``scan_out`` port
   met logic with no buffer. ``ECO_PORT_BUFFERS`` gives such a port a
   buffer beside its pin; round C inserted ten.

The three settings are set by the top's ECO rule only, because the slice's
signed-off rounds ran without them and ``make`` must rebuild that database
as it was signed off.

Round C applied the three fixes. It gave all ten ``scan_out`` ports a
buffer (each had been left on a register output with one to six logic
loads), inserted 70 slew buffers and 22 hold buffers, and read +15.96 ps of
setup and +10.12 ps of hold at the end of its repair. Detailed routing
ended clean in 51 minutes at 12 threads, and the session then crashed
before it wrote its database::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DPL-0001] Placed 221506 filler instances.
    Signal 11 received
     2# odb::dbWire::destroy(odb::dbWire*) in /usr/local/bin/openroad.bin

Round B ran the same fill and connection steps in its session without the
placement estimates and did not crash, so the estimates are the likely
trigger. With ``ECO_ESTIMATE`` the ECO script now writes the routed
database and stops, and ``flow/common/eco_fill.tcl`` places the fill and
connects the supplies in a session of its own. Round D (commit 314605e)
ran so: the same repair as round C, detailed routing clean in 54 minutes at
12 threads (31.1 GB), and the fill session placed 221,506 filler cells
and wrote the database. The routed floorplan check passed on it (54.03%
utilization, every chain, pin and keep-out item). Its whole run had not
started when this record was written. A run of the timing and electrical
checks alone (``--only parasitics,slack,electrical``) read::

    fail hold/func/SS: -0.01088 ns (at least 0), prim_data[91] to
         u_ingest_deal.store_data[91]$_DFF_P_/D; 3 of 24053 endpoints miss
    fail hold/func/FF: -0.010188 ns (at least 0), prim_data[91] to
         u_ingest_deal.store_data[91]$_DFF_P_/D; 9 of 24053 endpoints miss
    fail slew/func/SS: 2 pins over; worst input121/A 0.3357 ns (at most 0.32)

Setup and capacitance pass, and no port meets logic unbuffered. The round's
own report read +10.12 ps of hold after its repair, so its session, which
loads both corners, does not see the link-input misses that sign-off,
one corner at a time, reads. That is the next cause to trace.

What was not run
----------------

No whole run has judged a top database after its ECO stage to the end:
round B's run was stopped after 15 minutes, round C wrote no database, and
round D's database was written at the end of this record's session. DRC, routing, IR, mutants, the RTL proof and
the gate-level simulation of the final netlist were therefore not run on
any r20 top database, nor were the top's own checks (scan shift, flat
timing, clock report, gate-level workload and the SLVT count of its ECO
netlist). A flat-timing run that started while round C overwrote the
database failed on 351 drivers without parasitics, as it must on a netlist
and parasitics that do not match.

The hand-off target was run as a trial on the routed top before its ECO
stage (``HANDOFF_TOP_DB`` set to the base database). It wrote every view of
both levels, and the LEF of the top had the keep-out cut from eight
obstructions (M1 to M4 and the implant layers).
