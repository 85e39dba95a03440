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

# Core input ports
# Flat timing measures the input budgets of core_clk from a mean over the
# slices' registers too, 8.2 ps earlier at SS than the top's own, and picks
# its reference register at one corner. With both corners loaded, as here,
# the reference register comes later still. On r58's routed database this
# session read the hold of the core input paths 18.2 ps above flat timing
# at SS and 11.6 ps at FF, so their input delay is taken 18 ps early.
set_input_delay {*}$core -min -18 [get_ports {prim_valid prim_first prim_data* core_rst_n node_ready scan_en}]
set_input_delay {*}$core -min -18 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
