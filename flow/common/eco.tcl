# ---------------------------------------------------------------------------
# eco.tcl : slew and hold repair on the routed database
# ---------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The flow's list of barred cells is not applied when a database is loaded,
# and slew repair of r20 strung HB1xp67 delay cells as repeaters. The
# slice's signed-off rounds ran without ECO_DONT_USE and ECO_ESTIMATE.
if {[info exists ::env(ECO_DONT_USE)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Nets that the repair changes are estimated from placement, and every
# other net keeps its extracted parasitics. Without an estimate, the repair
# timed new nets with no wire, and hold cells placed far off cost r20
# 62.9 ps of setup at sign-off.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set estimate [info exists ::env(ECO_ESTIMATE)]
if {$estimate} {
    estimate_parasitics -placement
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

puts "eco: before repair"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Every placed cell is locked, and only new and resized cells move when they
# are legalized.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
remove_fillers
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

source $::env(PLATFORM_DIR)/fastroute.tcl
# The incremental router stopped on the slice's second round with a heap
# underflow in its maze routing (GRT-0183, r17), so ECO_FULL_GLOBAL_ROUTE
# routes every net globally again instead. Detailed routing keeps the wires
# of the nets that were not touched either way.
set incremental [expr {![info exists ::env(ECO_FULL_GLOBAL_ROUTE)] || !$::env(ECO_FULL_GLOBAL_ROUTE)}]
if {$incremental} {
    global_route -start_incremental
}

# A clock net that detours round an SRAM gets a repeater where the detour
# turns, under the lowest SRAM between its driver and the centre of its
# sinks, so that neither half carries the whole detour. Below M6 no wire can
# cross an SRAM sideways.
set rerouted [dict create]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set repeaters 0
set detours {}
if {[info exists ::env(ECO_CLOCK_NETS)]} {
    set listing [open $::env(ECO_CLOCK_NETS)]
    set detours [split [string trim [read $listing]] "\n"]
    close $listing
}
foreach name $detours {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 941 "eco: no net $name"
    }
    set driver NULL
    set sinks {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        lassign [center [$iterm getBBox]] x y
        lappend sinks $iterm
        incr sum_x $x
        incr sum_y $y
    }
    set sink_x [expr {$sum_x / [llength $sinks]}]
    set sink_y [expr {$sum_y / [llength $sinks]}]
    lassign [center [$driver getBBox]] driver_x driver_y

    set turn_y [expr {($driver_y + $sink_y) / 2}]
    foreach box $macros {
        if {[$box xMax] < min($driver_x, $sink_x) || [$box xMin] > max($driver_x, $sink_x)} {
            continue
        }
        if {[$box yMin] <= max($driver_y, $sink_y) && [$box yMax] >= min($driver_y, $sink_y)} {
            set turn_y [expr {min($turn_y, [$box yMin] - 2 * $micron)}]
        }
    }

    set new_net [odb::dbNet_create $block clknet_eco_[incr repeaters]]
    $new_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_eco_$repeaters]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation [expr {($driver_x + $sink_x) / 2}] $turn_y
    $buffer setPlacementStatus PLACED
    dict set rerouted $name $net
    utl::info FLW 942 [format "eco: repeater clkbuf_eco_%d on %s at (%.2f, %.2f)" $repeaters $name \
        [expr {($driver_x + $sink_x) / 2.0 / $micron}] [expr {$turn_y / double($micron)}]]
}

# A long leaf net is split in two along the longer side of its sinks' box.
# The far half moves to a copy of the leaf buffer, fed from the same net and
# placed at that half's centre, so that both halves keep the tree's level.
set splits 0
set long_leaves {}
if {[info exists ::env(ECO_SPLIT_NETS)]} {
    set listing [open $::env(ECO_SPLIT_NETS)]
    set long_leaves [split [string trim [read $listing]] "\n"]
    close $listing
}
foreach name $long_leaves {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 943 "eco: no net $name"
    }
    set driver NULL
    set places {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        lappend places [list $iterm {*}[center [$iterm getBBox]]]
    }
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]] || [llength $places] < 4} {
        utl::warn FLW 944 "eco: $name is not split"
        continue
    }
    set xs [lsort -integer [lmap place $places {lindex $place 1}]]
    set ys [lsort -integer [lmap place $places {lindex $place 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set ordered [lsort -integer -index $axis $places]
    set half [expr {[llength $ordered] / 2}]
    set near [lrange $ordered 0 [expr {$half - 1}]]
    set far [lrange $ordered $half end]
    lassign [center [$driver getBBox]] driver_x driver_y
    set near_mean [expr {([lindex $near 0 $axis] + [lindex $near end $axis]) / 2}]
    set far_mean [expr {([lindex $far 0 $axis] + [lindex $far end $axis]) / 2}]
    set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
    if {abs($driver_at - $far_mean) < abs($driver_at - $near_mean)} {
        lassign [list $far $near] near far
    }
    set feed NULL
    foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
            set feed [$iterm getNet]
        }
    }
    set new_net [odb::dbNet_create $block clknet_split_[incr splits]]
    $new_net setSigType CLOCK
    set copy [odb::dbInst_create $block [$driver_inst getMaster] clkbuf_split_$splits]
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $new_net
    set sum_x 0
    set sum_y 0
    foreach place $far {
        lassign $place iterm x y
        $iterm disconnect
        $iterm connect $new_net
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $far]}]
    set y [expr {$sum_y / [llength $far]}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict set rerouted $name $net
    dict set rerouted [$feed getName] $feed
    utl::info FLW 945 [format "eco: %d of %d sinks of %s on clkbuf_split_%d at (%.2f, %.2f)" \
        [llength $far] [llength $places] $name $splits [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# An output port must be driven through a buffer of its own. The chain
# reorder of the tree stage moves a chain's end port onto the new last
# register's output, which also drives logic (r20), so such a port gets a
# buffer beside its pin.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![info exists ::env(ECO_PORT_BUFFERS)] || [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 1} {
        continue
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    if {$loads == 0 && ([string match BUF* $driver_master] || [string match HB* $driver_master])} {
        continue
    }
    set port_net [odb::dbNet_create $block port_net_[incr port_buffers]]
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$port_buffers]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [center [$bterm getBBox]] pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set rerouted [$net getName] $net
    dict set rerouted [$port_net getName] $port_net
    utl::info FLW 946 "eco: [$bterm getName] driven by $driver_master with $loads other loads gets port_buffer_$port_buffers"
}
# Removing the fillers leaves the estimator with invalid parasitics, and
# repair_design then stops at EST-0104 unless they are estimated again, as
# a round with port buffers did anyway.
if {$port_buffers > 0 || $estimate} {
    if {$estimate} {
        estimate_parasitics -placement
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
}

# Slew repair keeps to the platform's buffers. Hold repair then takes the
# delay cells, within a setup margin: the first top round put HB4 cells on
# the link inputs and lost 143.6 ps of setup there (r15).
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# Rebuilding every wire of the slice along its guides cost 41 ps of setup
# (+16.7 to -24.7 ps, r17), which the second round wins back by sizing
# before any hold repair.
if {[info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning -verbose
    report_worst_slack -max
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    # Hold repair keeps setup at 0 or better. On the slice's input paths it
    # then inserted nothing, though setup kept 218 ps there (-6.3 ps of hold,
    # r17), so ECO_HOLD_ALLOW_SETUP lifts that guard and setup is repaired
    # again afterwards.
    set hold_setup 0
    if {[info exists ::env(ECO_HOLD_SETUP_MARGIN)]} {
        set hold_setup $::env(ECO_HOLD_SETUP_MARGIN)
    }
    set hold_args [list -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $hold_setup]
    if {[info exists ::env(ECO_HOLD_ALLOW_SETUP)] && $::env(ECO_HOLD_ALLOW_SETUP)} {
        lappend hold_args -allow_setup_violations
    }
    if {[info exists ::env(HOLD_DELAY_CELLS)]} {
        unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    }
    repair_timing -hold {*}$hold_args -verbose
    if {[info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR)} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning -verbose
    }
    report_worst_slack -max
    report_worst_slack -min
}
foreach inst $locked {
    if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
        $inst setPlacementStatus PLACED
    }
}

# A new cell abutting a routed register left its scan-enable pin with no
# access point, and detailed routing stopped (DRT-1231, r18). ECO_PADDING
# keeps that many sites free beside every new or resized cell.
if {[info exists ::env(ECO_PADDING)]} {
    set moving {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "LOCKED" && ![[$inst getMaster] isBlock]} {
            lappend moving [$inst getName]
        }
    }
    set_placement_padding -instances [get_cells $moving] -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
    utl::info FLW 947 "eco: [llength $moving] new or resized cells padded by $::env(ECO_PADDING) sites"
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Rerouting
# ---------------------------------------------------------------------------
# The nets of every new, moved or resized cell lose their wires and are
# routed again.
set touched $rerouted
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
utl::info FLW 940 "eco: [dict size $touched] nets routed again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

if {$incremental} {
    global_route -end_incremental
} else {
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}

# Rerouting only the touched nets stopped at DRT-1231 in the router's third
# pass, each time on another register pin whose net kept its wires (r18,
# r20), probably because pin access then sees the wires of other nets.
# ECO_REROUTE_ALL clears every signal wire first and routes them all again
# along the guides that global routing keeps, as the first routing did.
if {[info exists ::env(ECO_REROUTE_ALL)]} {
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
# With the other nets' wires kept, the router can stop at DRT-1231 on a pin
# whose net was not touched: a net with wires that a routing window rips up
# needs an access point of each of its pins inside that window. With
# ECO_ROUTE_RETRIES, the named pin's net loses its wires as well and routing
# starts again, at most that many times; the same pin twice takes every net
# of its cell.
set retries 0
if {[info exists ::env(ECO_ROUTE_RETRIES)]} {
    set retries $::env(ECO_ROUTE_RETRIES)
}
set stopped_pins {}
for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt >= $retries || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
        error $message
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 948 "eco: no instance for the stopped pin $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set nets [list [$iterm getNet]]
    if {[lsearch -exact $stopped_pins $pin_name] >= 0} {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets $net
            }
        }
    }
    lappend stopped_pins $pin_name
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 949 "eco: routing stopped at $pin_name; [llength $nets] nets lose their wires, attempt [expr {$attempt + 2}]"
}

# With placement estimates in the session, the round of r20 crashed
# (signal 11) right after filler placement. The fill then runs in a session
# of its own (eco_fill.tcl), from this database.
if {$estimate} {
    write_db $::env(RESULTS_DIR)/eco_routed.odb
    exit
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
