# ---------------------------------------------------------------------------
# eco_fill.tcl : fill of the rerouted ECO database
# ---------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_routed.odb 6_final.sdc

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
