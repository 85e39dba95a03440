# ---------------------------------------------------------------------------
# write_views.tcl : sort slice LEF and Liberty, one corner
# ---------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The routed views read the final database with its parasitics. Views of
# the placed slice (VIEW_STAGE = 3_place) let the top start before the slice
# is routed, with estimated wires.
set stage 6_final
if {[info exists ::env(VIEW_STAGE)]} {
    set stage $::env(VIEW_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}

# write_timing_model counts the clock port's driving cell into every arc,
# which made the top read hold about 25 ps better than flat timing. The
# view is written from a copy of the SDC without set_driving_cell.
set corner $::env(CORNERS)
set copy $::env(RESULTS_DIR)/sort_slice_views.sdc
set source [open $::env(VIEW_SDC)]
set target [open $copy w]
foreach text [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $text]]} {
        puts $target $text
    }
}
close $source
close $target

# The placed slice has no clock tree, and its clock port's single net to
# every sink read 3.8 ns of latency, so its views keep the clocks ideal.
set ::clock_tree_built [expr {$stage eq "6_final"}]
read_sdc $copy
if {$stage eq "6_final"} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set views $::env(VIEW_DIR)
file mkdir $views
write_timing_model -scene $corner $views/sort_slice_$corner.lib
source [file join [file dirname [info script]] .. common liberty_input_slew.tcl]
limit_input_slew $views/sort_slice_$corner.lib $::env(VIEW_INPUT_MAX_TRANSITION)
write_abstract_lef -bloat_occupied_layers $views/sort_slice.lef
