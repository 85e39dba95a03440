=========================
r03: Benches on the RTL
=========================

``signoff run --only lock,design,bench`` was run on commit f186b4c at both
levels. Every run of both benches passed.

===========  ====  =========  ==================================================
Bench        Runs  Time (s)   Figures
===========  ====  =========  ==================================================
sort_slice   8     23         every record and stall count equal to the model
bvh_builder  11    130        ``bench_batch_cycles=6248``,
                              ``bench_scatter_stall_cycles=632``,
                              ``bench_emitter_pattern_cycles=6034``
===========  ====  =========  ==================================================

The conflict-free batch time is 6,248 less 632, or 5,616 cycles, against
the 6,200 limit. The model estimates 5,650 for the same batch without
stalls. The grouped-key pattern (R11 of the design review) takes 6,034
cycles with its stalls removed.

The first slice run failed in ``test=reset``: a ``cfg_load`` or ``mem_req``
given in the first cycle after ``core_rst_n`` rose was lost, because the pin
registers took the slice's registered reset, one cycle late. The pin
registers now take the reset from the pin, and the run passes.

The first top build failed in the simulator's C++ compile
(``__Vfork_1__sync was not declared``) on the fork of the power-up resets in
the main initial block. The power-up resets now run in sequence from a task.

The mutant check then passed its bars at both levels, with six survivors in
the slice and five in the top. Each run spent 15 minutes in proof attempts on
the survivors, which did not finish.
