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
if {$early > 0} {
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length 100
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
