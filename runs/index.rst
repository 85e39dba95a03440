===========
Run Table
===========

Each row is one run that decided something. The record of each run is in
this folder under its number. WNS and TNS are setup figures at SS and hold
is the fast corner's, all in ps. Overflow is the global route's, and area is
the standard-cell area in um².

===  ===========  ==========  ==============  ======  ========  =====  ========  =====  =====  ============================================
Run  Level        Commit      Stage           WNS     TNS       Hold   Overflow  DRC    Area   Decided
===  ===========  ==========  ==============  ======  ========  =====  ========  =====  =====  ============================================
r01  sort_slice   4e1ff6d     synthesis       -       -         -      -         -      2,585  BUCKETS = 64 (19,508 cells, nearest 22,000)
r02  sort_slice   4e1ff6d     placement       +35.2   0         -11.3  -         -      6,095  slice RTL meets the placement target
r03  both         f186b4c     RTL benches     -       -         -      -         -      -      batch 5,616 conflict-free cycles
r04  bvh_builder  95d3f75     placement       -327.1  -666,284  -      -         -      7,689  emitter loop and reset fan-out to fix
r05  sort_slice   0d20a84     detailed route  +10.2   0         +2.7   0         2,699  -      route stopped, clock slew 85 ps over 60
r06  bvh_builder  249251c     placement       +74.7   0         -      -         -      7,344  top RTL meets the placement target
r07  sort_slice   30fcbf2     sign-off        +40.7   0         -12.8  0         0      -      routed; FAIL on hold, slews, rtl, record
r08  sort_slice   30fcbf2     CI placement    +22.3   0         -11.0  -         -      -      clean-checkout CI passes in 19.9 minutes
===  ===========  ==========  ==============  ======  ========  =====  ========  =====  =====  ============================================
