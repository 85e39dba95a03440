# ---------------------------------------------------------------------------
# eco_boundary_hold.sdc : flow constraints of the top's third ECO round
# ---------------------------------------------------------------------------
# The functional constraints, with the slices' arcs timed early at 0.85 in
# place of 0.95. The slices' Liberty views read the hold of paths from a
# slice's outputs better than flat timing of both netlists does: on release
# 1.1's layout after two rounds (r55) a path from slice 1's run_key[14]
# into the merge read +17.6 ps at FF through the views and -0.8 ps flat,
# with no top cell on it. At 0.85 the same path reads -0.6 ps and slice 0's
# sts_stalls[13] path -3.3 ps (flat -0.6 ps), so a hold repair against these
# arcs covers what flat timing reads. Sign-off keeps the plain constraints;
# this file serves only the flow: the third round and the swap stages.
source [file join [file dirname [info script]] .. .. constraints bvh_builder_func.sdc]
set_timing_derate -early 0.85 -cell_delay [get_cells g_slice*]
