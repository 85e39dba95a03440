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

# The clock port that reaches a net through buffers alone, or "".
proc ungated_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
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
# Each pin joins the ungated leaf of its old clock whose buffer is nearest,
# so that the SRAM is clocked with the registers around it.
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
    $iterm connect $best
    utl::info FLW 932 [format "post_cts: %s/%s on %s, %.1f um from its buffer" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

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
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
