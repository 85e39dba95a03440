=======================================================
r59: Release 1.1 Top, Flat Timing Mended, Whole Run
=======================================================

Commit 34f695d, on r58's build. ``make top-eco NUM_CORES=8
BVH_BUILDER_THREADS=12`` ran the third round with its two mends (r58) and
the swap stages from the second round's database, in 53 minutes.

Third round
-----------

``flow/bvh_builder/eco_block_outputs.tcl`` buffered five slice outputs
whose nets read over 230 ps through the views: ``sts_stalls[0]`` of slice
0 and ``run_index[5]``, ``run_key[0]``, ``run_key[13]`` (the net of
``place14879``) and ``run_key[15]`` of slice 3, at 232.2 to 251.4 ps. The
legalizer moved no cell more than 3.2 um. The round then routed every net
globally and every signal net in detail again, and ended with 0
violations. Slack as the flow's sessions read it, with the third round's
constraints (core inputs 18 ps early), in ps:

==========================  =======  =======
Session                     Setup    Hold
==========================  =======  =======
third round, before         +4.31    -6.53
third round, after repair   +18.90   +3.29
swap stage, before          +12.05   -4.27
swap stage, after           +12.05   -4.27
hold swap, after            +12.05   +0.80
==========================  =======  =======

Hold repair found 40 endpoints under its margin and inserted 33 hold
buffers (18 in r56). The swap stage changed no cell. The hold-swap step
swapped the launching register of the SRAM write-data pin, as in r56, and
the capture registers of ``store_data[35]`` and ``store_data[59]``, which
stay 0.80 and 1.87 ps under the 3 ps margin on the core inputs taken
18 ps early, with no cell left to swap. The layout fills 53.75% of the
core.

Whole run
---------

``make top-signoff NUM_CORES=10 BVH_BUILDER_THREADS=12`` took 64 minutes::

    SIGNOFF OPEN bvh_builder (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    fail clock_register_power_mw: 12.449 (at most 4.92)

==============================  ==========  ==========
Figure                          r56         r59
==============================  ==========  ==========
Setup at SS                     +15.8 ps    +12.0 ps
Hold at FF                      +2.8 ps     +5.5 ps
Worst data slew at SS           -           284.2 ps
Clock slew at TT                40.0 ps     40.3 ps
Port skew, core_clk at SS       48.2 ps     48.4 ps
IR drop, VDD                    1.28%       1.28%
Power at TT                     136.69 mW   136.70 mW
Clock network and registers     12.448 mW   12.449 mW
Mutants, all and control        100%, 90%   100%, 90%
==============================  ==========  ==========

DRC, LVS and routing are clean, and gate-level simulation passed 24 of 24.
The one open item is release 1.1's goal on the top's clock network and
registers (6.306 mW and 6.144 mW at TT), as in r55 and r56.
``runs/signoff.csv`` holds this run's figures.

Own checks on this database
---------------------------

=====================  =====  ====================================================
Check                  State  Figure
=====================  =====  ====================================================
check-top-routed       PASS   53.75% routed, 10 chains
check-scan-paths-top   PASS
check-top-cones        PASS   10,716 registers, 0 with a changed cone
slvt-final             PASS   0 SLVT of 2,138,209 instances in 20 netlists
gate-workload          PASS   zero, random and four-state starts: 6,249 cycles,
                              5,617 conflict-free, stalls as the model
flat-timing            PASS   setup +12.0 ps at SS, hold +4.2 ps at SS and
                              +2.0 ps at FF, no slew over the limit; shift
                              mode hold +7.0 and +2.0 ps
clock-report-top       read   458.2 ps mean at SS, 77.6 ps skew, 66.7 lead aside;
                              627 chain pairs over 16.3 ps at FF (54 without a
                              port-lead register)
scan-shift-top         PASS   10 chains, 4 loads, 0 bits wrong (58 minutes on
                              3 jobs)
=====================  =====  ====================================================

Flat timing read the sign-off run's netlist and extractions at SS and FF.

``make top-routed-image`` wrote ``runs/bvh_builder_routed.png`` from this
database. ``make handoff`` was not run on it.
