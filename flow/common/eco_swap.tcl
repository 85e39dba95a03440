# ---------------------------------------------------------------------------
# eco_swap.tcl : threshold-voltage swaps on the routed and filled database
# ---------------------------------------------------------------------------
# The last few setup and slew misses of a routed database are mended here
# without moving a cell or a wire: a regular-threshold cell on a failing
# path, or driving a pin over its slew limit, is swapped for its
# low-threshold twin, which has the same footprint and pins. A swap that
# leaves less hold than ECO_SWAP_HOLD_MARGIN at an output of the cell is
# undone. The database's own extraction serves every corner, since no wire
# changes. Settings, in ps:
#   ECO_SWAP_SETUP_MARGIN  setup slack that every endpoint should keep
#   ECO_SWAP_HOLD_MARGIN   hold slack that a swapped cell's outputs must keep
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set setup_margin $::env(ECO_SWAP_SETUP_MARGIN)
set hold_margin  $::env(ECO_SWAP_HOLD_MARGIN)

proc swap_report {when} {
    puts "eco_swap: $when"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -violators
}
swap_report "before"

# The low-threshold twin of a regular-threshold standard cell, or "".
proc swap_twin {inst} {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_R $master] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $master]} {
        return ""
    }
    set twin [string map {_75t_R _75t_L} $master]
    set cells [get_lib_cells -quiet */$twin]
    if {[llength $cells] == 0} {
        return ""
    }
    return [lindex $cells 0]
}

# The least hold slack at any output of a cell.
proc swap_hold {inst} {
    set least 1e30
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $least} {
            set least $slack
        }
    }
    return $least
}

# The master is swapped in the database, whose callbacks update the timer.
# The resizer's replace_cell estimates the cell's nets afresh and drops
# their extraction, which read slews of 600 ps on unchanged wires.
proc swap_master {inst master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 966 "eco_swap: no master $master_name"
    }
    if {![[sta::sta_to_db_inst $inst] swapMaster $master]} {
        utl::error FLW 967 "eco_swap: [get_full_name $inst] cannot take $master_name"
    }
}

set swapped [dict create]
set undone 0
# Swaps one cell, and undoes it if its outputs then keep too little hold.
proc swap_cell {inst reason} {
    global swapped undone hold_margin
    set name [get_full_name $inst]
    if {[dict exists $swapped $name]} {
        return 0
    }
    set twin [swap_twin $inst]
    if {$twin eq ""} {
        return 0
    }
    set master [get_property $inst ref_name]
    swap_master $inst [get_property $twin name]
    set hold [swap_hold $inst]
    if {$hold < $hold_margin} {
        swap_master $inst $master
        incr undone
        utl::info FLW 961 [format "eco_swap: %s kept as %s, its hold would be %.2f ps" $name $master $hold]
        return 0
    }
    dict set swapped $name [list $master [get_property $twin name] $reason]
    return 1
}

# ---------------------------------------------------------------------------
# Setup: each endpoint under the margin, worst first, until none is left
# or its path has no regular-threshold cell left.
# ---------------------------------------------------------------------------
set stuck {}
for {set round 0} {$round < 50} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 \
                  -endpoint_path_count 1 -sort_by_slack]
    set progress 0
    foreach path_end $ends {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {[lsearch -exact $stuck $endpoint] >= 0} {
            continue
        }
        # A swap rebuilds the timing graph, which the path's points belong
        # to: the cells are named first and swapped afterwards.
        set names {}
        foreach point [get_property $path_end points] {
            set inst [get_cells -quiet -of_objects [get_property $point pin]]
            if {[llength $inst] == 1} {
                lappend names [get_full_name $inst]
            }
        }
        set count 0
        foreach name $names {
            incr count [swap_cell [get_cells $name] "setup at $endpoint"]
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
    utl::warn FLW 962 "eco_swap: setup at $endpoint stays under $setup_margin ps with no cell left to swap"
}

# ---------------------------------------------------------------------------
# Slew: the driver of each pin over its limit.
# ---------------------------------------------------------------------------
# The limits are Liberty's, as sign-off reads them. A design-wide
# set_max_transition would also bind the slices' input pins, which their
# Liberty views leave without a limit (see the open items).
with_output_to_variable slews {report_check_types -max_slew -violators}
set slew_drivers 0
foreach line [split $slews "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        utl::warn FLW 964 "eco_swap: slew pin $pin_name not found"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set names {}
    foreach drive [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend names [get_full_name [get_cells -of_objects $drive]]
    }
    foreach name $names {
        incr slew_drivers [swap_cell [get_cells $name] "slew at $pin_name"]
    }
}

# ---------------------------------------------------------------------------
# Port skew
# ---------------------------------------------------------------------------
# Sign-off holds each port register's clock within a share of the period of
# the mean arrival at the slow corner. The tree stage leads the input port
# registers by their hold need, and routing moved the mean (10 registers
# 60.4 ps ahead against 58.8 ps, r27). The clock buffer that drives such a
# register is swapped for its regular-threshold twin, which delays the
# register's clock a few ps without moving a cell or a wire. A swap that
# leaves a driven register less than the hold margin is undone.
proc swap_slower_twin {inst} {
    set master [get_property $inst ref_name]
    if {![string match BUF*_ASAP7_75t_L $master]} {
        return ""
    }
    set cells [get_lib_cells -quiet */[string map {_75t_L _75t_R} $master]]
    if {[llength $cells] == 0} {
        return ""
    }
    return [get_property [lindex $cells 0] name]
}

proc swap_clock_arrival {pin clock corner} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock $corner]} {
        return ""
    }
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc swap_data_hold {register} {
    set least 1e30
    foreach pin [get_pins -quiet -of_objects $register -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {D SI SE}} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $least} {
            set least $slack
        }
    }
    return $least
}

# A register with a path from an input port or to an output port
proc swap_port_register {name inputs outputs} {
    set data [get_pins -quiet $name/D]
    if {[llength $data] == 1 && [llength [find_timing_paths -from $inputs -to $data -path_delay max -group_path_count 1]]} {
        return 1
    }
    return [llength [find_timing_paths -from [get_cells $name] -to $outputs -path_delay max -group_path_count 1]]
}

set skew_swaps 0
if {[info exists ::env(ECO_SWAP_PORT_SKEW_SHARE)]} {
    set skew_share       $::env(ECO_SWAP_PORT_SKEW_SHARE)
    set skew_margin      $::env(ECO_SWAP_PORT_SKEW_MARGIN)
    set skew_hold_margin $::env(ECO_SWAP_PORT_HOLD_MARGIN)
    set inputs  [all_inputs -no_clocks]
    set outputs [all_outputs]
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure $clock] name pins corners
        if {![dict exists $corners slow]} {
            continue
        }
        set mean  [sta::time_sta_ui [dict get $corners slow]]
        set limit [expr {$skew_share * [sta::time_sta_ui [$clock period]] - $skew_margin}]
        set early {}
        dict for {pin times} $pins {
            if {[dict exists $times slow] && $mean - [sta::time_sta_ui [dict get $times slow]] > $limit} {
                lappend early [get_full_name [$pin instance]]
            }
        }
        set over 0
        foreach register $early {
            if {![swap_port_register $register $inputs $outputs]} {
                continue
            }
            incr over
            set clock_pin [get_pins $register/CLK]
            set arrival [swap_clock_arrival $clock_pin $name slow]
            if {$mean - $arrival <= $limit} {
                continue
            }
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
            set twin [swap_slower_twin $driver]
            if {$twin eq ""} {
                utl::warn FLW 968 [format "eco_swap: %s clocked %.1f ps ahead of the mean, its buffer %s has no slower twin" \
                    $register [expr {$mean - $arrival}] [get_full_name $driver]]
                continue
            }
            set master [get_property $driver ref_name]
            swap_master $driver $twin
            set hold 1e30
            foreach sink [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]] -filter "direction == input"] {
                set hold [expr {min($hold, [swap_data_hold [get_cells -of_objects $sink]])}]
            }
            set after [swap_clock_arrival $clock_pin $name slow]
            if {$hold < $skew_hold_margin} {
                swap_master $driver $master
                incr undone
                utl::info FLW 969 [format "eco_swap: %s kept as %s, the hold of its registers would be %.2f ps" \
                    [get_full_name $driver] $master $hold]
                continue
            }
            dict set swapped [get_full_name $driver] [list $master $twin \
                [format "port skew of %s, %.1f to %.1f ps ahead of the mean" $register [expr {$mean - $arrival}] [expr {$mean - $after}]]]
            incr skew_swaps
        }
        utl::info FLW 970 [format "eco_swap: %s mean %.1f ps at SS, %d port registers beyond %.1f ps" $name $mean $over $limit]
    }
}

dict for {name entry} $swapped {
    lassign $entry from to reason
    utl::info FLW 960 "eco_swap: $name $from to $to ($reason)"
}
utl::info FLW 965 "eco_swap: [dict size $swapped] cells swapped, $slew_drivers of them for slew, $skew_swaps for port skew, $undone swaps undone for hold"
# The extraction is read again, so that the closing report times every net
# as sign-off will.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
swap_report "after"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
