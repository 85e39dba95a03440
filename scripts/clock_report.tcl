# ---------------------------------------------------------------------------
# clock_report.tcl : clock insertion delay and skew at each level
# ---------------------------------------------------------------------------
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts stderr "clock_report: FAIL: $message"
    exit 1
}

proc need_file {what path} {
    if {$path eq ""} {
        fail "no $what was given"
    }
    if {![file isfile $path]} {
        fail "$what $path does not exist"
    }
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set design   [setting TIMING_DESIGN]
set corner   [setting TIMING_CORNER]
set platform [setting PLATFORM_DIR build/platform/asap7]
set report   [setting TIMING_REPORT]
if {$design eq "" || $corner ni {slow fast} || $report eq ""} {
    fail "set TIMING_DESIGN, TIMING_CORNER (slow or fast) and TIMING_REPORT"
}
set sdc [setting TIMING_SDC constraints/${design}_func.sdc]
set work [file dirname [file normalize $report]]
file mkdir $work
file delete -force $report

set levels [list [list $design [setting TIMING_NETLIST] [setting TIMING_SPEF]]]
set block [setting TIMING_BLOCK]
if {$block ne ""} {
    lappend levels [list $block [setting TIMING_BLOCK_NETLIST] [setting TIMING_BLOCK_SPEF]]
}

foreach level $levels {
    lassign $level name netlist spef
    need_file "netlist of $name" $netlist
    need_file "SPEF of $name" $spef
}
need_file SDC $sdc

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
set library $platform/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set parts {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
           SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz}

suppress_msg 1212
file mkdir $work/liberty
foreach vt {LVT RVT} {
    foreach part $parts {
        set path $library/asap7sc7p5t_[format $part $vt $tag]
        need_file Liberty $path

        # With scan_en held at 1 the condition on an ICG's falling arc is
        # constant, and the timer then disables the gate's unconditioned CLK to
        # GCLK arc. The condition is taken off a copy, as in the sign-off
        # timing, so that shift mode times the gates alike.
        if {[string match SEQ_* $part]} {
            set channel [open $path]
            set text [read $channel]
            close $channel
            regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
            set path $work/liberty/[file tail $path]
            set channel [open $path w]
            puts -nonewline $channel $text
            close $channel
        }
        read_liberty $path
    }
}

# The SRAM views are typical only and serve every corner.
set macros [glob -nocomplain $library/fakeram*.lib]
if {![llength $macros]} {
    fail "no SRAM Liberty in $library"
}
foreach path $macros {
    read_liberty $path
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
foreach level [lreverse $levels] {
    read_verilog [lindex $level 1]
}
link_design $design

set unresolved {}
set instances {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        if {$block ne "" && [get_property $cell ref_name] eq $block} {
            lappend instances [get_full_name $cell]
        }
    } elseif {[$cell liberty_cell] eq "NULL"} {
        lappend unresolved "[get_full_name $cell] ([get_property $cell ref_name])"
    }
}
if {[llength $unresolved]} {
    fail "[llength $unresolved] instances have no cell after linking: [lrange $unresolved 0 9]"
}
if {$block ne "" && ![llength $instances]} {
    fail "$design holds no instance of $block"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
proc read_spef_divided {spef {instance ""}} {
    set channel [open $spef]
    set divider /
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} {
            break
        }
    }
    close $channel
    sta::set_path_divider $divider
    set scope [expr {$instance eq "" ? {} : [list -path $instance]}]
    if {[catch {read_spef {*}$scope $spef} message]} {
        fail "cannot read $spef: $message"
    }
    sta::set_path_divider /
}

proc read_parasitics {levels instances} {
    read_spef_divided [lindex $levels 0 2]
    foreach instance $instances {
        read_spef_divided [lindex $levels 1 2] $instance
    }
}

read_parasitics $levels $instances

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# The SDC's arrival queries leave reduced net models that its later loads
# do not reach, so the parasitics are read again.
read_parasitics $levels $instances

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "report_parasitic_annotation gave no count"
}

# Only the clock network matters here, and a dummy load's floating output
# needs no parasitics.
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin eq "NULL"} {
        fail "unparsed line in the annotation report: $line"
    }
    set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
    if {$net ne "NULL" && [sta::is_clock $pin]
        && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] clock drivers lack parasitics: [lrange $missing 0 9]"
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------
# Clock -> the pin's latency midway between early and late, for the edge that
# launches or opens the cell, counted from that clock edge.
proc latencies {pin {edge ""}} {
    if {$edge eq ""} {
        set port [$pin liberty_port]
        foreach arc_set [[[$pin instance] liberty_cell] timing_arc_sets] {
            if {[$arc_set from] eq $port && [$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
                set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
                break
            }
        }
    }
    if {$edge eq ""} {
        return {}
    }
    set early {}
    set late {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
                continue
            }
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
            dict lappend [expr {$side eq "min" ? "early" : "late"}] $clock $time
        }
        $paths finish
    }
    set found {}
    dict for {clock times} $early {
        if {[dict exists $late $clock]} {
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}[dict get $late $clock]]
            dict set found $clock [expr {($low + $high) / 2}]
        }
    }
    return $found
}

proc summary {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] $low $mean $high [expr {$high - $low}]]
}

# Groups are every SRAM, the level's own registers and each block
# instance's registers.
proc group_of {pin instances} {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
        return SRAM
    }
    set name [get_full_name $pin]
    foreach instance $instances {
        if {[string first "$instance/" $name] == 0} {
            return $instance
        }
    }
    return registers
}

report_worst_slack -max > /dev/null

set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -quiet [get_full_name $cell]/clk] {
        dict set sinks [get_full_name $pin] $pin
    }
}
set arrivals {}
foreach pin [dict values $sinks] {
    set group [group_of $pin $instances]
    dict for {clock time} [latencies $pin] {
        dict lappend arrivals [list $clock $group] $time
    }
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
    if {![dict exists $arrivals [list $clock registers]]} {
        fail "no register of $design reports an arrival of $clock"
    }
}

# ---------------------------------------------------------------------------
# Block clock pins
# ---------------------------------------------------------------------------
# The top's tree is meant to reach each block's clock pin early by the
# block's own insertion delay, so that both levels' registers see one mean.
# A pin's arrival is read at the clock loads just inside it.
set entries {}
foreach instance $instances {
    set found 0
    foreach port [get_pins -quiet "$instance/*" -filter "direction == input"] {
        set times {}
        set pins [$port connected_pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_leaf] && [$pin is_load] && [sta::is_clock $pin]
                && [string first "$instance/" [get_full_name $pin]] == 0} {
                dict for {clock time} [latencies $pin rise] {
                    dict lappend times $clock $time
                }
            }
        }
        $pins finish
        dict for {clock values} $times {
            if {![dict exists $arrivals [list $clock $instance]]} {
                continue
            }
            set pin_arrival [lindex [summary $values] 2]
            set inside [lindex [summary [dict get $arrivals [list $clock $instance]]] 2]
            set outside [lindex [summary [dict get $arrivals [list $clock registers]]] 2]
            lappend entries [list $clock [get_full_name $port] $pin_arrival [expr {$inside - $pin_arrival}] $inside $outside]
            incr found
        }
    }
    if {!$found} {
        fail "no clock pin of $instance leads to its registers"
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set channel [open $report w]
puts $channel "Clock insertion delay of $design, corner $corner"
puts $channel ""
foreach level $levels {
    lassign $level name netlist spef
    puts $channel [format "%-12s netlist %s" $name $netlist]
    puts $channel [format "%-12s SPEF    %s" "" $spef]
}
puts $channel [format "%-12s %s" SDC $sdc]
puts $channel ""
puts $channel "A sink's latency is the mean of the early and late arrival of its active edge, with the"
puts $channel "SDC's derates. Skew is the spread of the latencies in the group. Times are in ps."
puts $channel ""
puts $channel [format "%-10s %-24s %6s %8s %8s %8s %8s" Clock Sinks Count Min Mean Max Skew]
foreach clock $clocks {
    foreach group [list registers SRAM {*}$instances] {
        if {[dict exists $arrivals [list $clock $group]]} {
            lassign [summary [dict get $arrivals [list $clock $group]]] number low mean high spread
            puts $channel [format "%-10s %-24s %6d %8s %8s %8s %8s" $clock $group $number \
                [ps $low] [ps $mean] [ps $high] [ps $spread]]
        }
    }
}

if {[llength $entries]} {
    puts $channel ""
    puts $channel "Each block clock pin's arrival and the block's insertion delay behind it, against the mean of"
    puts $channel "the top's own registers."
    puts $channel ""
    puts $channel [format "%-10s %-32s %8s %10s %10s %10s %11s" Clock Pin Arrival Insertion "Block mean" "Top mean" Difference]
    foreach entry $entries {
        lassign $entry clock port pin_arrival insertion inside outside
        puts $channel [format "%-10s %-32s %8s %10s %10s %10s %11s" $clock $port [ps $pin_arrival] \
            [ps $insertion] [ps $inside] [ps $outside] [ps [expr {$inside - $outside}]]]
    }
}
close $channel

puts "clock_report: written $report"
