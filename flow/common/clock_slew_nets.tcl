# ---------------------------------------------------------------------------
# clock_slew_nets.tcl : buffered clock nets whose routed sinks run slow at TT
# ---------------------------------------------------------------------------
# Run with CORNERS=typical on a routed database and its extraction. Every
# clock net driven by a buffer whose slowest sink reads more than
# SPLIT_SLEW_PS of slew at TT is listed, one name a line: a net that clocks
# registers or gates in SPLIT_OUT, for the ECO round's split
# (ECO_SPLIT_NETS), and a net that feeds other clock buffers in
# SPLIT_UPSIZE_OUT, whose driver the round takes one size up
# (ECO_UPSIZE_NETS). Split, a subtree net's far half moved to a copy of its
# driver at that half's centre, which lengthened the net above it: its two
# leaves came 50 ps after the others and hold failed by 29.6 ps at FF (r46). The clock slew limit is checked at
# TT, and the nets that miss it are resistive: a leaf of 49 registers in a
# 12 by 8 um box read 57.5 ps at its far sinks with 31.6 ps at its driver
# (r46).
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {SPLIT_DB SPLIT_SPEF SPLIT_SDC SPLIT_SLEW_PS SPLIT_OUT SPLIT_UPSIZE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 1101 "clock_slew_nets: set $name"
    }
}
foreach name {SPLIT_DB SPLIT_SPEF SPLIT_SDC} {
    if {![file isfile $::env($name)]} {
        utl::error FLW 1102 "clock_slew_nets: $::env($name) does not exist"
    }
}
if {$::env(CORNERS) ne "typical"} {
    utl::error FLW 1103 "clock_slew_nets: run with CORNERS=typical, not $::env(CORNERS)"
}
read_db $::env(SPLIT_DB)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(SPLIT_SPEF)
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SPLIT_SDC)
set_propagated_clock [all_clocks]

set limit $::env(SPLIT_SLEW_PS)
set block [ord::get_db_block]
set clock_nets 0
set found {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set worst 0.0
    set worst_pin ""
    set sinks 0
    set feeds_buffers 0
    foreach iterm [$net getITerms] {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            utl::error FLW 1104 "clock_slew_nets: no timing pin $pin_name"
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            utl::error FLW 1108 "clock_slew_nets: no slew at $pin_name"
        }
        incr sinks
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set feeds_buffers 1
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $pin_name
        }
    }
    if {$sinks == 0} {
        continue
    }
    incr clock_nets
    if {$worst > $limit && [string match BUF* $driver]} {
        lappend found [list $worst [$net getName] $driver $sinks $worst_pin $feeds_buffers]
    }
}
if {$clock_nets == 0} {
    utl::error FLW 1105 "clock_slew_nets: no clock net with sinks in $::env(SPLIT_DB)"
}
set listing [open $::env(SPLIT_OUT) w]
set upsize_listing [open $::env(SPLIT_UPSIZE_OUT) w]
set upsized 0
foreach entry [lsort -real -decreasing -index 0 $found] {
    lassign $entry worst name driver sinks worst_pin feeds_buffers
    set action [expr {$feeds_buffers ? "driver up a size" : "split"}]
    utl::info FLW 1106 [format "clock_slew_nets: %s (%s, %d sinks) %.1f ps at TT on %s, %s" \
        $name $driver $sinks $worst $worst_pin $action]
    if {$feeds_buffers} {
        puts $upsize_listing $name
        incr upsized
    } else {
        puts $listing $name
    }
}
close $listing
close $upsize_listing
utl::info FLW 1107 "clock_slew_nets: [llength $found] of $clock_nets clock nets over $limit ps at TT listed, $upsized of them to take a larger driver"
