# ---------------------------------------------------------------------------
# report_place.tcl : sort slice timing and area after placement
# ---------------------------------------------------------------------------
# Runs in the ORFS environment (make run), on the placed database with the
# sign-off view of functional mode: scan_en held at 0, ideal clocks.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_summary.txt w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
    line [format "%-6s setup WNS %8.1f ps   TNS %10.1f ps   hold WNS %8.1f ps" $corner $setup $tns $hold]
}

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------
line [format "%-9s %-6s  %-56s %s" slack levels startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set outputs 0
    foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            incr outputs
        }
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    line [format "%-9.1f %-6d  %-56s %s" [expr {[$path_end slack] * 1e12}] [expr {max($outputs - 1, 0)}] $start $end]
}

# ---------------------------------------------------------------------------
# Cells and area
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match TAPCELL* [$master getName]]} {
        dict incr counts taps
    } elseif {[$master isSequential]} {
        dict incr counts registers
    } else {
        dict incr counts logic
    }
}
dict for {kind count} $counts {
    line [format "%-10s %6d" $kind $count]
}
close $report
report_design_area
