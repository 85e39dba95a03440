# ---------------------------------------------------------------------------
# post_cts.tcl : SRAM clocks on the tree, constraints, repair
# ---------------------------------------------------------------------------
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Register tree leaves
# ---------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port that reaches a net through buffers alone, or "". At the top
# the register tree is delayed to the slices' insertion delay by chains of
# delay buffers, so a leaf can sit far more than 32 buffers from its port.
proc ungated_root {net} {
    for {set depth 0} {$depth < 1024} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set leaves [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    if {[dict exists $leaves [$net getName]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        continue
    }
    dict set leaves [$net getName] [list $net [ungated_root $net] [center [[$driver getInst] getBBox]]]
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# Each pin gets a buffer of its own, fed from the net that feeds the
# nearest ungated leaf buffer of its old clock. The SRAM is then clocked
# with the registers around it, and its 25 fF pin stays off the leaf nets,
# where it had raised the slew to 85 ps at typical.
set micron [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set macro_buffers 0
foreach entry $::detached_clock_pins {
    lassign $entry iterm root
    lassign [center [$iterm getBBox]] x y
    set best NULL
    set best_distance 0
    dict for {name leaf} $leaves {
        lassign $leaf net leaf_root place
        if {$leaf_root ne $root} {
            continue
        }
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 931 "post_cts: no ungated leaf of $root for [[$iterm getInst] getName]"
    }
    set leaf_input NULL
    foreach leaf_pin [[[net_driver $best] getInst] getITerms] {
        if {[$leaf_pin isInputSignal]} {
            set leaf_input $leaf_pin
        }
    }
    set feed [$leaf_input getNet]
    set name clkbuf_macro_[incr macro_buffers]
    set net [odb::dbNet_create $block clknet_macro_$macro_buffers]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x - 2 * $micron}] $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 932 [format "post_cts: %s/%s on %s through %s, %.1f um from leaf %s" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$feed getName] $name \
        [expr {$best_distance / double($micron)}] [[[net_driver $best] getInst] getName]]
}

# ---------------------------------------------------------------------------
# Clock port buffers
# ---------------------------------------------------------------------------
# The port's driver reached the root buffer in the middle of the slice over
# 60 um of wire (61 ps of slew at typical). A buffer beside the pin drives
# that wire instead. It is added after the tree, which builds nothing behind
# a net that already has a clock buffer (CTS-0105).
set die [$block getDieArea]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL"} {
            continue
        }
        lassign [center [$bterm getBBox]] x y
        set x [expr {min(max($x, [$die xMin] + 2 * $micron), [$die xMax] - 4 * $micron)}]
        set y [expr {min(max($y, [$die yMin] + 2 * $micron), [$die yMax] - 2 * $micron)}]
        set port_net [$bterm getNet]
        set net [odb::dbNet_create $block clknet_port_[$bterm getName]]
        $net setSigType CLOCK
        foreach load [$port_net getITerms] {
            $load connect $net
        }
        set buffer [odb::dbInst_create $block $clock_buffer clkbuf_port_[$bterm getName]]
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        utl::info FLW 933 "post_cts: clock buffer beside port [$bterm getName]"
    }
}

# ---------------------------------------------------------------------------
# Block clock pins
# ---------------------------------------------------------------------------
# Each block's clock pin gets a buffer beside it, fed from the net behind
# the port buffer, and the long wires from the root are then repeated.
set early 0
foreach entry $::early_clock_pins {
    lassign $entry iterm root
    set feed [$block findNet clknet_port_$root]
    if {$feed eq "NULL"} {
        utl::error FLW 935 "post_cts: no port buffer net for $root"
    }
    lassign [center [$iterm getBBox]] x y
    set net [odb::dbNet_create $block clknet_early_[incr early]]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $clock_buffer clkbuf_early_$early]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x - 2 * $micron}] [expr {$y - 2 * $micron}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 936 "post_cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on clkbuf_early_$early from [$feed getName]"
}
# Long leaf wires are repeated where the tree left them: at the top the
# leaves behind clock gates spread 55 to 100 um and read 119.2 ps of slew at
# typical (r15), so CLOCK_MAX_WIRE_LENGTH bounds every clock wire there.
if {[info exists ::env(CLOCK_MAX_WIRE_LENGTH)]} {
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_LENGTH)
} elseif {$early > 0} {
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length 100
}
# ---------------------------------------------------------------------------
# Clock nets across the gaps of an SRAM row
# ---------------------------------------------------------------------------
# In the slice the SRAMs stand in one row along the core's top edge, and no
# wire below M6 crosses one sideways. A clock net with pins in two of the
# gaps between them runs down one gap, under the SRAM and up the other: the
# tree builder's clusters did that over 100 to 120 um, and those leaves set
# the clock slew (106 ps at typical against 60). Each such net is split by
# gap, top down from the ports: the sinks of every other gap move to a copy
# of the net's buffer, fed from the same net and placed in the open core
# just below that gap's mouth, so that the copy keeps the tree's level.
if {[info exists ::env(CLOCK_GAP_SPLIT)] && $::env(CLOCK_GAP_SPLIT)} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    if {[llength $macros] == 0} {
        utl::error FLW 950 "post_cts: CLOCK_GAP_SPLIT is set but the block has no macro"
    }
    set row_bottom [[lindex $macros 0] yMin]
    foreach box $macros {
        if {[$box yMin] != $row_bottom} {
            utl::error FLW 951 "post_cts: CLOCK_GAP_SPLIT needs the macros in one row"
        }
    }
    set edges {}
    foreach box $macros {
        lappend edges [list [$box xMin] [$box xMax]]
    }
    set edges [lsort -integer -index 0 $edges]
    set core [$block getCoreArea]
    # Gap i lies between macro i-1 and macro i; gap 0 and the last gap lie
    # between the core's edges and the outer macros.
    set gaps {}
    set left [$core xMin]
    foreach edge $edges {
        lappend gaps [list $left [lindex $edge 0]]
        set left [lindex $edge 1]
    }
    lappend gaps [list $left [$core xMax]]

    proc gap_region {x y} {
        upvar 1 row_bottom row_bottom gaps gaps
        if {$y < $row_bottom} {
            return main
        }
        set index 0
        foreach gap $gaps {
            if {$x >= [lindex $gap 0] && $x <= [lindex $gap 1]} {
                return gap$index
            }
            incr index
        }
        return over
    }
    proc pin_place {iterm} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    # Depth of a clock net from its port, through buffers and clock gates.
    proc clock_depth {net} {
        for {set depth 0} {$depth < 1024} {incr depth} {
            if {[llength [$net getBTerms]] > 0} {
                return $depth
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                return $depth
            }
            set next NULL
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set next [$iterm getNet]
                }
            }
            if {$next eq "NULL"} {
                return $depth
            }
            set net $next
        }
        return $depth
    }

    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [net_driver $net] ne "NULL"} {
            lappend clock_nets [list [clock_depth $net] $net]
        }
    }
    set split 0
    set copies 0
    foreach entry [lsort -integer -index 0 $clock_nets] {
        set net [lindex $entry 1]
        set driver [net_driver $net]
        set driver_inst [$driver getInst]
        set groups [dict create]
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver || ![$iterm isInputSignal]} {
                continue
            }
            set region [gap_region {*}[pin_place $iterm]]
            if {[string match gap* $region]} {
                dict lappend groups $region $iterm
            }
        }
        set home [gap_region {*}[pin_place $driver]]
        set far [lsearch -all -inline -not -exact [dict keys $groups] $home]
        if {[llength $far] == 0 || ([llength $far] == 1 && $home eq "main")} {
            continue
        }
        if {![string match BUF* [[$driver_inst getMaster] getName]]} {
            utl::warn FLW 952 "post_cts: [$net getName] spans [llength $far] gaps behind [[$driver_inst getMaster] getName], left as built"
            continue
        }
        # With the driver below the row, the largest gap group stays on it.
        if {$home eq "main" || $home eq "over"} {
            set largest ""
            foreach region $far {
                if {$largest eq "" || [llength [dict get $groups $region]] > [llength [dict get $groups $largest]]} {
                    set largest $region
                }
            }
            set far [lsearch -all -inline -not -exact $far $largest]
        }
        set feed NULL
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal]} {
                set feed [$iterm getNet]
            }
        }
        incr split
        foreach region $far {
            set sinks [dict get $groups $region]
            set sum 0
            foreach iterm $sinks {
                set sum [expr {$sum + [lindex [pin_place $iterm] 0]}]
            }
            set gap [lindex $gaps [string range $region 3 end]]
            set x [expr {$sum / [llength $sinks]}]
            set x [expr {min(max($x, [lindex $gap 0] + $micron), [lindex $gap 1] - 3 * $micron)}]
            set name [incr copies]
            set copy_net [odb::dbNet_create $block clknet_gap_$name]
            $copy_net setSigType CLOCK
            set copy [odb::dbInst_create $block [$driver_inst getMaster] clkbuf_gap_$name]
            [$copy findITerm A] connect $feed
            [$copy findITerm Y] connect $copy_net
            foreach iterm $sinks {
                $iterm connect $copy_net
            }
            $copy setLocation [expr {int($x)}] [expr {$row_bottom - 2 * $micron}]
            $copy setPlacementStatus PLACED
            utl::info FLW 953 "post_cts: [llength $sinks] sinks of [$net getName] in $region moved to clkbuf_gap_$name"
        }
    }
    utl::info FLW 954 "post_cts: $split clock nets split by SRAM gap, $copies buffer copies"
}
global_connect

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the SDC
# finds only once the tree exists.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_clock_skew

# Hardened blocks are then delayed to the top's mean arrival less their own
# insertion delay, where their feed brings them earlier.
set here [file dirname [info script]]
if {[llength $::early_clock_pins] > 0 && [info exists ::env(EARLY_CLOCK_INSERTION)]} {
    source $here/early_clock_balance.tcl
    report_clock_skew
}

# ---------------------------------------------------------------------------
# Port register lead and chain order
# ---------------------------------------------------------------------------
# Input port registers move to leaves ahead of the mean by their hold need,
# and the chains are then regrouped by leaf, so that hold repair sees only
# the paths that the tree cannot serve.
if {[info exists ::env(PORT_CLOCK_LEAD)] && $::env(PORT_CLOCK_LEAD)} {
    source $here/port_clock_lead.tcl
}
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
    source $here/scan_reorder.tcl
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# The platform bars the HB delay cells with every *xp* cell. Without them
# hold repair at the top used one BUFx2 for every 10 to 15 ps and stopped at
# its buffer ceiling (RSZ-0060, 11,036 buffers, 9,989 endpoints).
set repair_args {}
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    lappend repair_args -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
repair_timing_helper {*}$repair_args
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
