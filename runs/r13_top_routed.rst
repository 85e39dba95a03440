=====================================
r13: Top Routed on the Frozen Outline
=====================================

The top was built again from synthesis on the frozen outline (die 404.78 by
336.96 um) against the routed slice's views of r09, with eight threads, by
``make top-final`` at commit e530b31. The whole flow took 96 minutes, and
detailed routing peaked at 28 GB with nothing else running beside it.

Hold repair after the tree
--------------------------

The first run stopped in hold repair after the tree. It had found 9,989
endpoints within the 15 ps margin, nearly all of them the scan inputs of
flops whose chain neighbour drives them directly, and it inserted a BUFx2
for every 10 to 15 ps. At 11,036 buffers it reached the resizer's buffer
ceiling (RSZ-0060) with 2,070 ps of hold TNS left. The platform bars the HB
delay cells together with every ``*xp*`` cell. ``post_cts.tcl`` now frees
the four RVT HB cells for this repair alone (``HOLD_DELAY_CELLS``) and sets
the ceiling to 30% of the instances. The second run inserted 8,874 buffers,
8,762 of them HB4xp67, and ended with hold +12.6 ps and setup -9.5 ps on
one endpoint (the flow's estimates).

Routing
-------

Global routing took four minutes with no overflow. Detailed routing ended
with 0 markers after eight iterations. The GDS merge first stopped because
the slice had no layout in it. The top's ``ADDITIONAL_GDS`` now names the
repaired slice's GDS.

First whole sign-off run
------------------------

``signoff run signoff/bvh_builder.toml -j 8`` took 46 minutes and peaked at
33 GB, when a Yosys proof of the mutant check was killed by the kernel. The
check itself passed and says so in a note. The run's verdict was FAIL. The
results by check:

===========  ======  =======================================================
Check        Result  Figure or cause
===========  ======  =======================================================
lvs          pass    0 shorts, 0 of 53,239 nets open (only the stale row failed)
drc          pass    0 judged markers on 279 of 1,394 windows
routing      pass    0 violations, 0 opens
antenna      pass
placement    pass    taps within 12.42 um
grid         pass
power        pass    135.7 mW on the workload at TT
slack        open    setup +6.0 ps func SS; hold -29.4 ps on 3 scan-input
                     paths from ``scan_in[2]`` (32 endpoints at FF); shift
                     setup -1,198.5 ps from ``tck_rst_n`` to the
                     falling-edge TDO register
clocks       open    slew 119.2 ps at typical on 36 of 10,738 clock pins
electrical   open    data slew 402 ps at SS on 34 pins (port buffer
                     ``input105`` and placement buffers)
ir           open    VSS 3.22% on the row under slice 3, VDD 2.04% at
                     slice 3's supply pin
crossings    open    398 crossings with no entry
structure    open    30 unread inputs with no entry
equiv, rtl   open    the slices' ``scan_in`` pins, which scan stitching
                     rewires; rtl also names ``u_ingest_deal.link_ready``
gatesim      open    every run failed at the first edge, before the pin
                     register had seen the reset
levels       open    the slice's run does not match its RTL
===========  ======  =======================================================

What followed from it
---------------------

- The crossings now have entries for the four handshake levels, the three
  resets and the held data of both handshakes. ``--only crossings`` passes.
- The unread inputs are listed: ``ahb_htrans[0]`` and the write-data bits
  above the writable fields.
- The shift SDC holds ``tck_rst_n`` high, as the tester does while it
  shifts.
- The top bench judges the outputs in reset from the second edge on.
- The long clock leaves, the data slew and the scan-input hold go to the
  top's ECO stage (r15).
- The VSS rail of the row under slice 3 runs 98 um from x = 304 um to the
  core's east edge with no strap over it, since the slice blocks M1 to M5
  and the top's straps end at its edge. Every node over 14 mV lies on that
  rail. The grid needs straps in that row, which is a change of the
  floorplan and a new route.
- Synthesis recoded the state register of ``u_ingest_deal`` into three
  unnamed flops, and the proof then matches no netlist register to the
  RTL's ``link_ready``. Synthesis without FSM recoding is the next step,
  which needs a new top layout.
