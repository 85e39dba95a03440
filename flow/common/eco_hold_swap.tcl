# ---------------------------------------------------------------------------
# eco_hold_swap.tcl : threshold-voltage swaps for the last hold misses
# ---------------------------------------------------------------------------
# Runs after eco_swap.tcl on its database. Each endpoint whose hold slack is
# under ECO_HOLD_SWAP_MARGIN, worst first, has the low-threshold cells of its
# worst hold path, from the launching register onward and nearest the
# endpoint first, swapped for their regular-threshold twins until it meets
# the margin. A twin has the same footprint and pins, so no cell or wire
# moves and the database's extraction still serves every corner. A swap
# that takes the setup slack at any pin of the cell under
# ECO_HOLD_SWAP_SETUP_MARGIN, or under its value before the swap where that
# was already lower, is undone. Only cells after the launching register's
# clock pin are candidates, so no clock-tree cell is swapped, and no clock
# gate or latch is. Settings, in ps:
#   ECO_HOLD_SWAP_MARGIN        hold slack that every endpoint should keep
#   ECO_HOLD_SWAP_SETUP_MARGIN  setup slack that a swapped cell must keep
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set hold_margin  $::env(ECO_HOLD_SWAP_MARGIN)
set setup_margin $::env(ECO_HOLD_SWAP_SETUP_MARGIN)

proc hold_swap_report {when} {
    puts "eco_hold_swap: $when"
    report_worst_slack -max
    report_worst_slack -min
}
hold_swap_report "before"

# The regular-threshold twin of a low-threshold data cell, or "".
proc hold_swap_twin {inst} {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_L $master] || [regexp {^(DHL|DLL|ICG)} $master]} {
        return ""
    }
    set twin [string map {_75t_L _75t_R} $master]
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# The least setup slack at any pin of a cell, or 1e30.
proc hold_swap_setup {inst} {
    set least 1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $least} {
            set least $slack
        }
    }
    return $least
}

proc hold_swap_master {inst master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {![[sta::sta_to_db_inst $inst] swapMaster $master]} {
        utl::error FLW 981 "eco_hold_swap: [get_full_name $inst] cannot take $master_name"
    }
}

# The hold slack of an endpoint pin.
proc hold_swap_slack {endpoint} {
    set ends [find_timing_paths -path_delay min -to [get_pins $endpoint] -group_path_count 1]
    if {[llength $ends] == 0} {
        return 1e30
    }
    return [get_property [lindex $ends 0] slack]
}

set swapped [dict create]
set undone 0
set stuck {}
for {set round 0} {$round < 50} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 200 \
                  -endpoint_path_count 1 -sort_by_slack]
    set progress 0
    foreach path_end $ends {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {[lsearch -exact $stuck $endpoint] >= 0} {
            continue
        }
        # The cells from the launching register to the endpoint, named
        # before any swap rebuilds the timing graph.
        set start [get_full_name [get_property $path_end startpoint]]
        set names {}
        set launched 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_full_name $pin] eq $start} {
                set launched 1
            }
            if {!$launched} {
                continue
            }
            set inst [get_cells -quiet -of_objects $pin]
            if {[llength $inst] == 1 && [lsearch -exact $names [get_full_name $inst]] < 0} {
                lappend names [get_full_name $inst]
            }
        }
        set count 0
        foreach name [lreverse $names] {
            if {[dict exists $swapped $name]} {
                continue
            }
            set inst [get_cells $name]
            set twin [hold_swap_twin $inst]
            if {$twin eq ""} {
                continue
            }
            set master [get_property $inst ref_name]
            set before [hold_swap_setup $inst]
            hold_swap_master $inst $twin
            set after [hold_swap_setup $inst]
            if {$after < min($setup_margin, $before)} {
                hold_swap_master $inst $master
                incr undone
                utl::info FLW 982 [format "eco_hold_swap: %s kept as %s, its setup would be %.2f ps" $name $master $after]
                continue
            }
            dict set swapped $name [list $master $twin $endpoint]
            incr count
            if {[hold_swap_slack $endpoint] >= $hold_margin} {
                break
            }
        }
        if {$count == 0} {
            lappend stuck $endpoint
        } else {
            set progress 1
            break
        }
    }
    if {!$progress} {
        break
    }
}
foreach endpoint $stuck {
    utl::warn FLW 983 [format "eco_hold_swap: hold at %s stays under %s ps (%.2f) with no cell left to swap" \
        $endpoint $hold_margin [hold_swap_slack $endpoint]]
}
dict for {name entry} $swapped {
    lassign $entry from to endpoint
    utl::info FLW 980 "eco_hold_swap: $name $from to $to (hold at $endpoint)"
}
utl::info FLW 984 "eco_hold_swap: [dict size $swapped] cells swapped, $undone swaps undone for setup"
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
hold_swap_report "after"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
