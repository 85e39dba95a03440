# ---------------------------------------------------------------------------
# report_final.tcl : sort slice timing and clock tree, routed
# ---------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Each corner reads the SPEF for itself: read once, the fast corner's hold
# came out a few ps off.
set spef $::env(RESULTS_DIR)/$stage.spef
source $::env(LAYER_PARASITICS_FILE)
if {[file exists $spef]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Functional mode as sign-off reads it: scan_en held at 0, clocks propagated.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
line "parasitics  [expr {[file exists $spef] ? [file tail $spef] : {placement estimate}}]"
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    line [format "%-8s setup WNS %8.1f ps   TNS %10.1f ps   hold WNS %8.1f ps" $corner $setup $tns $hold]
}

# ---------------------------------------------------------------------------
# Clock arrival at the registers
# ---------------------------------------------------------------------------
# Clock gates are left out: they are clocked early by design.
set registers {}
foreach pin [all_registers -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![string match ICG* [get_name $cell]]} {
        lappend registers $pin
    }
}

proc slew_at {pin side corner} {
    set vertex [lindex [$pin vertices] 0]
    return [$vertex slew_scenes_string $side [list [sta::find_scene $corner]] max 0 3]
}

# Late arrival of the rising edge, read from the path tags one scene at a time.
line [format "%-8s %9s %9s %9s %9s %9s %6s" corner "min" "mean" "max" "skew" "slew max" pins]
foreach corner $::env(CORNERS) {
    set arrivals {}
    set slew_max 0
    foreach pin $registers {
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
                lappend arrivals [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
        set slew_max [expr {max($slew_max, [slew_at $pin rise $corner])}]
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    line [format "%-8s %9.1f %9.1f %9.1f %9.1f %9.1f %6d" $corner [lindex $sorted 0] $mean [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}] $slew_max [llength $arrivals]]
}

# ---------------------------------------------------------------------------
# Clock slew on the whole tree
# ---------------------------------------------------------------------------
# Every pin on a clock net: buffers, gates and clock pins.
set clock_pins {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        lappend clock_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
foreach corner $::env(CORNERS) {
    set worst 0
    set worst_pin ""
    foreach pin $clock_pins {
        foreach side {rise fall} {
            set slew [slew_at $pin $side $corner]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    line [format "%-8s clock slew max %6.1f ps at %s (%d pins)" $corner $worst $worst_pin [llength $clock_pins]]
}

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------
foreach {corner delay} {slow max fast min} {
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        line [format "%-6s %-4s %8.1f  %-56s %s" $corner $delay [expr {[$path_end slack] * 1e12}] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}
close $report
