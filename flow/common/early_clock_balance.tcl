# ---------------------------------------------------------------------------
# early_clock_balance.tcl : hardened blocks clocked on time
# ---------------------------------------------------------------------------
# Each hardened block's clock pin is fed from the root by a buffer of its
# own (post_cts.tcl), and slew repair strings the four buffers on one chain
# of repeaters. Blocks that tap it near the root were clocked up to 101.5 ps
# ahead of the top's registers at SS (r23), which moved the mean arrival of
# the flat design 24 ps earlier than the top's. Here each block pin is
# delayed, by clock buffers ahead of its own buffer, until its arrival at
# the slow corner reaches the top's mean register arrival less the block's
# own mean insertion delay (EARLY_CLOCK_INSERTION, ps at SS, from the
# block's clock report). A block that comes later than that is left as it
# is: nothing here makes a clock earlier.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set balance_insertion $::env(EARLY_CLOCK_INSERTION)
set balance_tolerance 5
if {[info exists ::env(EARLY_CLOCK_TOLERANCE)]} {
    set balance_tolerance $::env(EARLY_CLOCK_TOLERANCE)
}
set balance_corner slow
set balance_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set balance_limit 40

proc balance_sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
        utl::error FLW 990 "early_clock_balance: pin $name not found in the timer"
    }
    return $pin
}

# {clock ps} at a pin: the rising edge's early and late latency, midway,
# as the mean arrival counts it, at the slow corner.
proc balance_arrival {iterm corner} {
    # The path iterator reads arrivals that only a timing update fills in.
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[balance_sta_pin $iterm] vertices] 0] rise 1]
    if {[dict size $times] != 1} {
        set vertex [lindex [[balance_sta_pin $iterm] vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            puts "early_clock_balance: tag [[$paths next] tag]"
        }
        $paths finish
        puts "early_clock_balance: pin [get_full_name [balance_sta_pin $iterm]] net [[$iterm getNet] getName]"
        utl::error FLW 991 "early_clock_balance: [dict size $times] clocks at [[$iterm getInst] getName]"
    }
    set clock [lindex [dict keys $times] 0]
    set corners [dict get $times $clock]
    if {![dict exists $corners $corner]} {
        utl::error FLW 992 "early_clock_balance: no $corner arrival at [[$iterm getInst] getName]"
    }
    return [list $clock [sta::time_sta_ui [dict get $corners $corner]]]
}

proc balance_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

set balance_means [dict create]
set balance_stages 0
foreach entry $::early_clock_pins {
    set iterm [lindex $entry 0]
    set name [[$iterm getInst] getName]
    # The block pin's own buffer, which post_cts.tcl placed beside it
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver eq "NULL"} {
        utl::error FLW 993 "early_clock_balance: $name has no clock buffer"
    }
    lassign [balance_arrival $iterm $balance_corner] clock arrival
    if {![dict exists $balance_means $clock]} {
        lassign [::clock_arrival::measure $clock] - - corners
        if {![dict exists $corners $balance_corner]} {
            utl::error FLW 994 "early_clock_balance: no $balance_corner mean arrival of $clock"
        }
        dict set balance_means $clock [sta::time_sta_ui [dict get $corners $balance_corner]]
    }
    set target [expr {[dict get $balance_means $clock] - $balance_insertion}]
    set before $arrival
    set added 0
    set x [[$driver getBBox] xMin]
    set y [[$driver getBBox] yMin]
    while {$arrival < $target - $balance_tolerance} {
        if {$added >= $balance_limit} {
            utl::error FLW 995 "early_clock_balance: $name still [format %.1f [expr {$target - $arrival}]] ps early after $added stages"
        }
        # A stage goes between the feed and the pin's buffer.
        set input [balance_input $driver]
        set feed [$input getNet]
        incr balance_stages
        set net [odb::dbNet_create $block clknet_balance_$balance_stages]
        $net setSigType CLOCK
        set stage [odb::dbInst_create $block $balance_master clkbuf_balance_$balance_stages]
        [$stage findITerm A] connect $feed
        [$stage findITerm Y] connect $net
        $input connect $net
        $stage setLocation [expr {$x - ($added % 4 + 1) * 2 * $micron}] $y
        $stage setPlacementStatus PLACED
        set driver $stage
        incr added
        estimate_parasitics -placement
        set short [expr {$target - $arrival}]
        lassign [balance_arrival $iterm $balance_corner] clock arrival
        # A stage that passes the target by more than it was short is
        # taken out again.
        if {$arrival - $target > $short} {
            set feed [[balance_input $stage] getNet]
            set out [[$stage findITerm Y] getNet]
            foreach load [$out getITerms] {
                if {[$load isInputSignal]} {
                    $load connect $feed
                }
            }
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $out
            incr added -1
            incr balance_stages -1
            estimate_parasitics -placement
            lassign [balance_arrival $iterm $balance_corner] clock arrival
            break
        }
    }
    utl::info FLW 996 [format "early_clock_balance: %s at %.1f ps (SS), target %.1f ps (mean %.1f less %.1f), %d stages, now %.1f ps" \
        $name $before $target [dict get $balance_means $clock] $balance_insertion $added $arrival]
}
utl::info FLW 997 "early_clock_balance: $balance_stages clock buffers added"
