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
r09  sort_slice   0ad6ed7     sign-off, ECO   +40.9   0         +3.0   0         0      3,700  frozen outline; open on clock slew and rtl
r10  bvh_builder  0ad6ed7     global route    +9.7    0         -65.3  0         -      8,700  slices fed from the clock root; top outline
r11  both         ab87092     CI              -       -         -      -         -      -      CI with coverage passes in 13.3 minutes
r12  both         f1c1639     CI              -       -         -      -         -      -      CI passes; beside it the top's routing is killed
r13  bvh_builder  e530b31     sign-off        +6.0    0         -17.6  0         0      8,418  routed on the frozen outline; HB cells for hold
r14  sort_slice   d8eaf15     sign-off, part  +5.6    0         +10.5  0         -      -      gap-split clock nets pass the clock slew
r15  both         0baa3ff     sign-off        +3.4    0         +8.2   0         0      3,408  slice OPEN on data slew; top FAIL on its LEF
r16  both         2c78029     CI              -       -         -      -         -      -      clean-checkout CI passes in 11.0 minutes
r17  sort_slice   3edac12     sign-off        +4.7    0         +13.8  0         0      3,426  109.62 um outline, two ECO rounds: SIGNOFF PASS
r18  bvh_builder  d022122     sign-off, diag  -3.8    -9.5      -18.1  0         0      8,020  rebuilt top; reorder fault and ECO stop open
r19  both         d022122     CI              -       -         -      -         -      -      clean-checkout CI passes in 11.2 minutes
r20  bvh_builder  72ffc4d     ECO, sign-off   -62.9   -106.6    +6.8   0         -      8,342  top ECO reroutes every net; fixes for round C
r21  both         314605e     CI              -       -         -      -         -      -      clean-checkout CI passes in 13.2 minutes
r22  bvh_builder  587842f     ECO, sign-off   -2.2    -2.2      +1.2   0         0      7,998  second ECO round meets hold; one setup, one slew miss
r23  bvh_builder  fc5e678     sign-off        +13.5   0         +1.2   0         0      7,998  Vt swaps: top SIGNOFF PASS; flat timing fails
r24  both         997c465     CI              -       -         -      -         -      -      clean-checkout CI passes in 12.7 minutes
r25  both         6e8098c     CI              -       -         -      -         -      -      clean-checkout CI passes in 12.7 minutes
r26  sort_slice   84d50ff     release run     +4.7    0         +13.8  -         0      3,426  slice release run passes
r27  bvh_builder  3aa478b     rebuild, runs   +30.3   0         +1.6   0         0      7,990  rebuilt top: SIGNOFF PASS after port-skew swaps; flat timing passes
r28  bvh_builder  814a42c     release run     +30.3   0         +1.6   -         0      7,990  top release run passes on r27's database
r29  both         814a42c     clean checkout  -       -         -      -         -      -      rebuilt equal; slice runs pass; stopped at top run
r30  both         dde9b95     own checks      -       -         -      -         -      -      slice ingest check and scan-path proof pass
r31  both         dde9b95     CI              -       -         -      -         -      -      clean-checkout CI passes in 12.7 minutes
r32  bvh_builder  cfb9d95     clean release   +30.3   0         +1.6   0         0      7,990  release 1.0: both levels pass, own checks pass
r32  sort_slice   cfb9d95     clean release   +4.7    0         +13.8  -         0      3,426  (same run) slice whole and release runs pass
r33  both         ffd38ca     CI              -       -         -      -         -      -      clean-checkout CI passes in 17.1 minutes
r34  sort_slice   cfb9d95     rebuild, run    +4.7    0         +13.8  -         0      3,426  release 1.0 baseline: clock 1.792, registers 1.673 mW
r34  bvh_builder  cfb9d95     rebuild         -       -         -      -         -      -      stopped in detailed routing; top split not measured
r35  both         7014967     RTL checks      -       -         -      -         -      2,771  gates at both levels; lockstep with release 1.0 clean
r36  both         ca67533     CI              -       -         -      -         -      -      fails three times on the scan runs; slice gating out
r37  sort_slice   91ccd39     global route    +16.1   0         +7.3   0         -      3,347  designed tree: 224.9 ps mean, 34.5 ps skew, 53.31%
r38  both         0467ba8     CI              -       -         -      -         -      -      clean-checkout CI passes in 16.1 minutes
r39  sort_slice   53cd859     RTL checks      -       -         -      -         -      2,774  145 slice gates hold under scan_en
r40  sort_slice   44621be     global route    +12.3   0         +15.0  0         -      3,320  sized tree: 2.552 mW estimated, skew 47.6 ps
r41  bvh_builder  4a9bf75     global route    -14.0   -         +8.3   0         -      -      tree on release 1.0 placement: 437.7 ps mean
r42  sort_slice   6251c2a     ECO round 1     +34.7   0         +4.2   0         0      3,303  2.520 mW; slew 81.2 ps, skew 56.5 ps, 52.93%
r43  sort_slice   dbaebea     ECO round 1     +41.0   0         +11.9  -         0      -      clock skew step 44.0 ps, 5 new TT slews: left out
r44  both         77b0752     CI              -       -         -      -         -      -      clean-checkout CI passes in 23.9 minutes
r45  bvh_builder  77b0752     clock tree      +15.0   -         +13.7  -         -      -      own placement: 473.2 ps mean, slice pin 247.7
r46  sort_slice   f85aaa4     ECO round 1     +34.9   0         +6.6   -         0      3,306  slow leaves split, clock wires kept: skew 51.6 ps
r47  bvh_builder  7b0d6d6     detailed route  -3.9    -         -25.5  -         0      8,587  routed trial: 453.7 ps, 82.0 ps; 11.990 mW clock+regs
r48  sort_slice   ee13c60     ECO, swap       +34.0   0         +12.8  -         0      3,308  clocks pass; 52.97%: outline derived again at 54%
r49  both         ba10e5b     gate workload   -       -         -      -         -      -      trial netlists: four-state start leaves 12 nodes unknown
r50  sort_slice   09e9cfa     sign-off        +46.9   0         +11.4  -         0      3,211  new outline: SIGNOFF PASS, 2.436 mW, skew 47.2 ps
r51  both         51bacdb     CI              -       -         -      -         -      -      clean-checkout CI passes in 21.1 minutes
r52  bvh_builder  1305779     RTL benches     -       -         -      -         -      -      fields held through a fabric reset; race bench
r53  both         e2f9078     CI              -       -         -      -         -      -      clean-checkout CI passes in 22.8 minutes
r54  sort_slice   8e9a424     sign-off        +46.9   0         +11.4  -         0      3,211  empty-folder build: SIGNOFF PASS, as r50
r54  bvh_builder  e2f9078     ECO, swap       +15.2   0         -3.9   0         0      8,684  1.1 top routed clean; hold -3.9 ps, run not made
r55  bvh_builder  9f42468     hold swap, run  +15.2   0         +2.1   -         0      8,684  SIGNOFF OPEN on the power goal; flat hold -0.8
r56  bvh_builder  61ff95c     ECO 3, run      +15.8   0         +2.8   -         0      8,686  OPEN on the power goal only; flat SS -0.2 ps
r57  both         6cb0051     CI              -       -         -      -         -      -      clean-checkout CI passes in 25.9 minutes
r58  both         5565a52     ECO round 2     +4.3    0         -      -         0      -      new machine, empty folder: as r54; flat/view probe
r59  bvh_builder  34f695d     ECO 3, run      +12.0   0         +5.5   -         0      8,688  OPEN on the power goal only; flat timing passes
r60  both         1d323b0     CI              -       -         -      -         -      -      clean-checkout CI passes in 17.4 minutes
r61  both         f20dfb9     hand-off        -       -         -      -         -      -      every view of both levels from r58 and r59
r62  both         f20dfb9     make signoff    +12.0   0         +5.5   -         0      8,688  from empty: slice PASS, top OPEN on the goal
r63  both         c48024a     CI              -       -         -      -         -      -      clean-checkout CI passes in 18.1 minutes
r64  both         e86735b     slice run, DRT  +4.7    0         +13.8  0         0      3,426  1.0.1 from empty: slice PASS as r32; top routing
r65  both         f52ce8e     CI              -       -         -      -         -      -      1.0.1 sources: CI with reset-race passes, 19.6 min
r66  both         24eb21f     slice runs, DRT +4.7    0         +13.8  0         0      3,426  1.0.1 from empty again: slice PASS and release
===  ===========  ==========  ==============  ======  ========  =====  ========  =====  =====  ============================================

The top's WNS and hold of r10 are the flow's estimates after the clock tree,
before routing. The figures of r15 are the slice's; the top's are those of
r13, on the same layout. ``runs/signoff.csv`` is written by ``signoff run
--record`` and holds the figures of the last whole run of each level. From
r64 on it holds release 1.0's figures of r32: the slice runs of r64 and
r66 wrote them again unchanged, and release 1.0.1's top has no whole run
yet. Runs r35 to
r63 built release 1.1, whose tree is at fcff7a6; r34 rebuilt release 1.0
as its baseline.
