# ---------------------------------------------------------------------------
# scan_reorder.tcl : scan chains regrouped by clock leaf
# ---------------------------------------------------------------------------
# Chain neighbours on different leaf buffers see the skew between them on
# their scan path, which hold repair then pads with delay cells. Each chain
# keeps its registers, its start net and its end, and only the order of
# its rising-edge registers changes.
package require json
package require json::write

set block [ord::get_db_block]
# The order that stitching wrote at placement is read, so that the tree
# stage can run again on the same placement.
set chains_file $::env(RESULTS_DIR)/scan_chains.json
set placed_file $::env(RESULTS_DIR)/scan_chains_placed.json

# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
proc reorder_is_scan_flop {inst} {
    set names {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return [expr {[lsort $names] eq {CLK D QN SE SI}}]
}

proc reorder_is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc reorder_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc reorder_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The driver of a net: {iterm ITERM}, {bterm BTERM} or {}.
proc reorder_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {}
}

# The loads of a net that lead, through repeaters, to the given pin.
proc reorder_leads_to {net target {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {$bterm eq $target} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {$iterm eq $target} {
            return $iterm
        }
        set inst [$iterm getInst]
        if {$depth < 32 && [reorder_is_repeater $inst] && [[reorder_output $inst] getNet] ne "NULL"} {
            if {[reorder_leads_to [[reorder_output $inst] getNet] $target [expr {$depth + 1}]] ne ""} {
                return $iterm
            }
        }
    }
    return ""
}

# Scan inputs reached from a net through repeaters.
proc reorder_scan_loads {net {depth 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [reorder_is_scan_flop $inst]} {
            lappend loads $iterm
        } elseif {$depth < 32 && [reorder_is_repeater $inst] && [[reorder_output $inst] getNet] ne "NULL"} {
            lappend loads {*}[reorder_scan_loads [[reorder_output $inst] getNet] [expr {$depth + 1}]]
        }
    }
    return $loads
}

# The net upstream of a pin's net, through repeaters, and its driver.
proc reorder_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [reorder_driver $net]
        if {[lindex $driver 0] ne "iterm" || ![reorder_is_repeater [[lindex $driver 1] getInst]]} {
            return [list $net $driver]
        }
        set net [[reorder_input [[lindex $driver 1] getInst]] getNet]
    }
    return [list $net {}]
}

proc reorder_pin_name {item} {
    if {[string match *dbBTerm* $item]} {
        return [$item getName]
    }
    return "[[$item getInst] getName]/[[$item getMTerm] getName]"
}

proc reorder_place {item} {
    if {[string match *dbBTerm* $item]} {
        set box [$item getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[string match *dbITerm* $item]} {
        set item [$item getInst]
    }
    return [$item getLocation]
}

proc reorder_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Ports and register outputs in the fan-in of a net. Repeaters are not
# counted as gates, since placement and the tree add them after stitching.
proc reorder_cone_sources {net depth {hops 0}} {
    set driver [reorder_driver $net]
    if {[lindex $driver 0] ne "iterm"} {
        return [list $driver]
    }
    set inst [[lindex $driver 1] getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || $hops > 32} {
        return [list $driver]
    }
    set step [expr {[reorder_is_repeater $inst] ? 0 : 1}]
    if {$depth - $step < 0} {
        return [list $driver]
    }
    set sources {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend sources {*}[reorder_cone_sources [$iterm getNet] [expr {$depth - $step}] [expr {$hops + 1}]]
        }
    }
    return $sources
}

# Register and port loads in the fan-out of a net, scan inputs aside.
proc reorder_cone_sinks {net depth {hops 0}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "SI" && [reorder_is_scan_flop $inst]} {
            continue
        }
        set step [expr {[reorder_is_repeater $inst] ? 0 : 1}]
        if {[$master isSequential] || [$master isBlock] || $depth - $step < 0 || $hops > 32} {
            lappend sinks $iterm
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend sinks {*}[reorder_cone_sinks [$output getNet] [expr {$depth - $step}] [expr {$hops + 1}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks $bterm
    }
    return $sinks
}

# Removes repeaters, and then nets, that are left driving nothing.
proc reorder_prune {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    set removed 0
    set driver [reorder_driver $net]
    if {[lindex $driver 0] eq "iterm"} {
        set inst [[lindex $driver 1] getInst]
        if {![reorder_is_repeater $inst]} {
            return 0
        }
        set upstream [[reorder_input $inst] getNet]
        odb::dbInst_destroy $inst
        incr removed
        if {$upstream ne "NULL"} {
            incr removed [reorder_prune [$upstream getName]]
        }
    }
    odb::dbNet_destroy $net
    return $removed
}

# ---------------------------------------------------------------------------
# Chain check
# ---------------------------------------------------------------------------
# Walks every chain of a description from its start through SI and QN and
# stops the flow on the first difference from the netlist.
proc scan_chains_check {path} {
    set block [ord::get_db_block]
    set source [open $path]
    set description [json::json2dict [read $source]]
    close $source
    set seen [dict create]
    foreach chain [dict get $description chains] {
        set index [dict get $chain index]
        set cells [dict get $chain cells]
        if {[dict get $chain length] != [llength $cells]} {
            utl::error FLW 960 "scan_reorder: chain $index lists [llength $cells] cells against length [dict get $chain length]"
        }
        set ending [dict get $chain ending]
        set registers $cells
        if {$ending eq "latch"} {
            set registers [lrange $cells 0 end-1]
        }
        set first [$block findInst [dict get [lindex $cells 0] name]]
        if {$first eq "NULL" || ![reorder_is_scan_flop $first]} {
            utl::error FLW 961 "scan_reorder: chain $index starts on [dict get [lindex $cells 0] name], no scan register"
        }
        set net [[$first findITerm SI] getNet]
        if {$net eq "NULL"} {
            utl::error FLW 962 "scan_reorder: chain $index has no net at its first scan input"
        }
        lassign [reorder_source $net] head driver
        set expected [expr {$ending eq "tail" ? [dict get $chain starts_at] : [dict get $chain scan_in]}]
        if {$driver eq "" || [reorder_pin_name [lindex $driver 1]] ne $expected} {
            utl::error FLW 963 "scan_reorder: chain $index starts at [expr {$driver eq "" ? "no driver" : [reorder_pin_name [lindex $driver 1]]}], not $expected"
        }
        set position 0
        foreach cell $registers {
            set loads [reorder_scan_loads $net]
            if {[llength $loads] != 1} {
                utl::error FLW 964 "scan_reorder: chain $index position $position: [$net getName] reaches [llength $loads] scan inputs"
            }
            set inst [[lindex $loads 0] getInst]
            if {[$inst getName] ne [dict get $cell name]} {
                utl::error FLW 965 "scan_reorder: chain $index position $position is [$inst getName] in the netlist, [dict get $cell name] in $path"
            }
            if {[dict exists $seen $inst]} {
                utl::error FLW 966 "scan_reorder: [$inst getName] is in chains [dict get $seen $inst] and $index"
            }
            dict set seen $inst $index
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                utl::error FLW 967 "scan_reorder: [$inst getName] has no QN net"
            }
            incr position
        }
        if {[llength [reorder_scan_loads $net]] != 0} {
            utl::error FLW 968 "scan_reorder: chain $index goes on past its last register"
        }
        set end_name [dict get $chain ends_at]
        switch -- $ending {
            latch {
                set end [[$block findInst [dict get [lindex $cells end] name]] findITerm D]
            }
            port -
            tail {
                set end [$block findBTerm $end_name]
            }
            block {
                set slash [string last / $end_name]
                set end [[$block findInst [string range $end_name 0 [expr {$slash - 1}]]] findITerm [string range $end_name [expr {$slash + 1}] end]]
            }
            default {
                utl::error FLW 969 "scan_reorder: chain $index has the unknown ending $ending"
            }
        }
        if {$end eq "NULL" || [reorder_leads_to $net $end] eq ""} {
            utl::error FLW 970 "scan_reorder: chain $index does not end at $end_name"
        }
    }
    set stitched 0
    foreach inst [$block getInsts] {
        if {[reorder_is_scan_flop $inst]} {
            incr stitched
            if {![dict exists $seen $inst]} {
                utl::error FLW 971 "scan_reorder: [$inst getName] is in no chain of $path"
            }
        }
    }
    utl::info FLW 972 "scan_reorder: [llength [dict get $description chains]] chains and $stitched registers match $path"
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
set source [open $placed_file]
set description [json::json2dict [read $source]]
close $source

set domain [dict create]
foreach chain [dict get $description chains] {
    foreach cell [dict get $chain cells] {
        set inst [$block findInst [dict get $cell name]]
        if {$inst eq "NULL"} {
            utl::error FLW 973 "scan_reorder: [dict get $cell name] of chain [dict get $chain index] is not in the netlist"
        }
        dict set domain $inst [dict get $chain clock]
    }
}

proc reorder_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc reorder_leaf_changes {order} {
    set changes 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        if {[reorder_leaf [lindex $order $i]] ne [reorder_leaf [lindex $order [expr {$i - 1}]]]} {
            incr changes
        }
    }
    return $changes
}

proc reorder_wire {start order end} {
    set length 0
    set point $start
    foreach inst $order {
        set length [expr {$length + [reorder_distance $point [reorder_place $inst]]}]
        set point [reorder_place $inst]
    }
    return [expr {$length + [reorder_distance $point $end]}]
}

# ---------------------------------------------------------------------------
# Reordering
# ---------------------------------------------------------------------------
# A register whose D comes from a port or another clock through at most
# three gates, and whose QN feeds exactly one register of its own clock,
# keeps that register as its successor, as at stitching. Only pairs that
# are neighbours in the present chain are held, so no register changes
# chains.
set cone_depth 3
set micron [$block getDbUnitsPerMicron]
set chains {}
set touched {}
set summary {}
foreach chain [dict get $description chains] {
    set index [dict get $chain index]
    set ending [dict get $chain ending]
    set cells [dict get $chain cells]
    set order {}
    foreach cell $cells {
        lappend order [$block findInst [dict get $cell name]]
    }
    set latch {}
    if {$ending eq "latch"} {
        set latch [lindex $order end]
        set order [lrange $order 0 end-1]
    }
    foreach inst $order {
        if {![reorder_is_scan_flop $inst]} {
            utl::error FLW 974 "scan_reorder: [$inst getName] in chain $index is no scan register"
        }
    }

    # Start net and end pin
    set start_net [[[lindex $order 0] findITerm SI] getNet]
    set last_net [[[lindex $order end] findITerm QN] getNet]
    set end_name [dict get $chain ends_at]
    switch -- $ending {
        latch {
            set end [$latch findITerm D]
        }
        port -
        tail {
            set end [$block findBTerm $end_name]
        }
        block {
            set slash [string last / $end_name]
            set end [[$block findInst [string range $end_name 0 [expr {$slash - 1}]]] findITerm [string range $end_name [expr {$slash + 1}] end]]
        }
        default {
            utl::error FLW 975 "scan_reorder: chain $index has the unknown ending $ending"
        }
    }
    set end_load [reorder_leads_to $last_net $end]
    if {$end_load eq ""} {
        utl::error FLW 976 "scan_reorder: chain $index: $end_name is not reached from [[lindex $order end] getName]"
    }

    # Units
    set units {}
    set unit [list [lindex $order 0]]
    set pairs 0
    for {set i 1} {$i < [llength $order]} {incr i} {
        set previous [lindex $order [expr {$i - 1}]]
        set inst [lindex $order $i]
        set held 0
        set foreign 0
        foreach source [reorder_cone_sources [[$previous findITerm D] getNet] $cone_depth] {
            if {[lindex $source 0] eq "bterm"} {
                set foreign 1
            } elseif {[lindex $source 0] eq "iterm"} {
                set driver [[lindex $source 1] getInst]
                if {[dict exists $domain $driver] && [dict get $domain $driver] ne [dict get $domain $previous]} {
                    set foreign 1
                }
            }
        }
        if {$foreign} {
            set sinks [lsort -unique [reorder_cone_sinks [[$previous findITerm QN] getNet] $cone_depth]]
            if {[llength $sinks] == 1 && [lindex $sinks 0] eq [$inst findITerm D]} {
                set held 1
            }
        }
        if {$held} {
            lappend unit $inst
            incr pairs
        } else {
            lappend units $unit
            set unit [list $inst]
        }
    }
    lappend units $unit

    # Falling-edge registers lead the chain and keep their order.
    set lead_count 0
    for {set i 0} {$i < [llength $units]} {incr i} {
        foreach inst [lindex $units $i] {
            if {[string match SDFL* [[$inst getMaster] getName]]} {
                set lead_count [expr {$i + 1}]
            }
        }
    }
    set fixed [lrange $units 0 [expr {$lead_count - 1}]]
    foreach unit [lrange $units $lead_count end] {
        foreach inst $unit {
            if {[string match SDFL* [[$inst getMaster] getName]]} {
                utl::error FLW 977 "scan_reorder: falling-edge [$inst getName] follows a rising-edge register in chain $index"
            }
        }
    }

    # Groups by leaf, toured from the chain's start to its end: nearest
    # group first, then improved by segment reversal (2-opt) between the
    # two fixed ends.
    set groups [dict create]
    foreach unit [lrange $units $lead_count end] {
        dict lappend groups [reorder_leaf [lindex $unit 0]] $unit
    }
    set start_point [reorder_place [lindex [reorder_source $start_net] 1 1]]
    set point $start_point
    if {$lead_count > 0} {
        set point [reorder_place [lindex $fixed end end]]
    }
    set end_point [reorder_place $end]
    set centers [dict create]
    dict for {leaf members} $groups {
        set x 0
        set y 0
        foreach unit $members {
            lassign [reorder_place [lindex $unit 0]] unit_x unit_y
            set x [expr {$x + $unit_x}]
            set y [expr {$y + $unit_y}]
        }
        dict set centers $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set tour {}
    set left [dict keys $centers]
    set here $point
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        for {set i 0} {$i < [llength $left]} {incr i} {
            set distance [reorder_distance $here [dict get $centers [lindex $left $i]]]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        lappend tour [lindex $left $best]
        set here [dict get $centers [lindex $left $best]]
        set left [lreplace $left $best $best]
    }
    set places [list $point]
    foreach leaf $tour {
        lappend places [dict get $centers $leaf]
    }
    lappend places $end_point
    set count [llength $tour]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 1} {$i < $count} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
                set a [lindex $places [expr {$i - 1}]]
                set b [lindex $places $i]
                set c [lindex $places $j]
                set d [lindex $places [expr {$j + 1}]]
                if {[reorder_distance $a $c] + [reorder_distance $b $d] < [reorder_distance $a $b] + [reorder_distance $c $d]} {
                    set places [lreplace $places $i $j {*}[lreverse [lrange $places $i $j]]]
                    set tour [lreplace $tour [expr {$i - 1}] [expr {$j - 1}] {*}[lreverse [lrange $tour [expr {$i - 1}] [expr {$j - 1}]]]]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }

    # Units in a group by nearest neighbour
    set new_units $fixed
    foreach leaf $tour {
        set members [dict get $groups $leaf]
        while {[llength $members] > 0} {
            set best 0
            set best_distance -1
            for {set i 0} {$i < [llength $members]} {incr i} {
                set distance [reorder_distance $point [reorder_place [lindex $members $i 0]]]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            set unit [lindex $members $best]
            lappend new_units $unit
            set point [reorder_place [lindex $unit end]]
            set members [lreplace $members $best $best]
        }
    }
    set new_order [concat {*}$new_units]
    if {[lsort $new_order] ne [lsort $order]} {
        utl::error FLW 978 "scan_reorder: chain $index lost or gained registers in reordering"
    }

    lappend summary [list $index [llength $order] [llength $units] $pairs [dict size $groups] \
        [reorder_leaf_changes $order] [reorder_leaf_changes $new_order] \
        [expr {[reorder_wire $start_point $order $end_point] / double($micron)}] \
        [expr {[reorder_wire $start_point $new_order $end_point] / double($micron)}]]

    # Rewiring
    set net $start_net
    foreach inst $new_order {
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne $net} {
            if {[$scan_input getNet] ne "NULL"} {
                lappend touched [[$scan_input getNet] getName]
            }
            $scan_input disconnect
            $scan_input connect $net
        }
        set net [[$inst findITerm QN] getNet]
    }
    # The chain's end pin itself moves to the new last register. A repeater
    # between the old last register and the end may also drive logic, so it
    # stays where it is: moving it handed the old register's loads to the
    # new one (r18).
    if {$net ne $last_net} {
        set old_net [$end getNet]
        if {[string match *dbBTerm* $end]} {
            $end connect $net
        } else {
            $end disconnect
            $end connect $net
        }
        if {$old_net ne "NULL" && $old_net ne $net} {
            lappend touched [$old_net getName]
        }
    }

    set new_cells {}
    foreach inst [concat $new_order $latch] {
        set cell [lindex $cells [lsearch -exact $order $inst]]
        if {$inst eq $latch} {
            set cell [lindex $cells end]
        }
        lappend new_cells [json::write object \
            name    [json::write string [dict get $cell name]] \
            master  [json::write string [dict get $cell master]] \
            edge    [json::write string [dict get $cell edge]] \
            inverts [expr {[dict get $cell inverts] ? "true" : "false"}]]
    }
    set fields {}
    dict for {key value} $chain {
        switch -- $key {
            index -
            length {
                lappend fields $key $value
            }
            cells {
                lappend fields cells [json::write array {*}$new_cells]
            }
            default {
                lappend fields $key [json::write string $value]
            }
        }
    }
    lappend chains [json::write object {*}$fields]
}

# ---------------------------------------------------------------------------
# Cleanup
# ---------------------------------------------------------------------------
set removed 0
foreach net [lsort -unique $touched] {
    incr removed [reorder_prune $net]
}
utl::info FLW 979 "scan_reorder: [llength [lsort -unique $touched]] scan input nets moved, $removed repeaters left without loads removed"

# ---------------------------------------------------------------------------
# Description and check
# ---------------------------------------------------------------------------
set fields {}
dict for {key value} $description {
    if {$key eq "chains"} {
        lappend fields chains [json::write array {*}$chains]
    } else {
        lappend fields $key [json::write string $value]
    }
}
set target [open $chains_file w]
puts $target [json::write object {*}$fields]
close $target

puts [format "%-6s %10s %6s %6s %7s %16s %20s" chain registers units pairs leaves "leaf changes" "scan wire (um)"]
foreach entry $summary {
    lassign $entry index registers units pairs leaves before after wire_before wire_after
    puts [format "%-6s %10d %6d %6d %7d %7d -> %-6d %9.0f -> %-8.0f" $index $registers $units $pairs $leaves $before $after $wire_before $wire_after]
}

scan_chains_check $chains_file
