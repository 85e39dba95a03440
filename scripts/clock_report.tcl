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

# The lead ports are the level's CLOCK_LEAD_PORTS, and a block's own ones
# name pins of each block instance.
set lead_ports [setting TIMING_LEAD_PORTS]
if {$lead_ports eq ""} {
    fail "set TIMING_LEAD_PORTS to the level's lead port patterns"
}
set block_lead_ports [setting TIMING_BLOCK_LEAD_PORTS]
set chain_limit [setting TIMING_CHAIN_LIMIT]
if {![string is double -strict $chain_limit] || $chain_limit <= 0} {
    fail "set TIMING_CHAIN_LIMIT to the chain-neighbour skew limit in ps"
}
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

# Cells that load the driver's net, directly or through buffers and
# inverters. Only pins under the prefix count, which keeps the trace from a
# block pin inside the block.
proc lead_loads {driver prefix depth} {
    set found {}
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_leaf] || ![$pin is_load]
            || ($prefix ne "" && [string first $prefix [get_full_name $pin]] != 0)} {
            continue
        }
        set instance [$pin instance]
        set cell [$instance liberty_cell]
        if {[$cell is_buffer] || [$cell is_inverter]} {
            if {$depth > 0} {
                foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
                    lappend found {*}[lead_loads $output $prefix [expr {$depth - 1}]]
                }
            }
        } else {
            lappend found [get_full_name $instance]
        }
    }
    $pins finish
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

# ---------------------------------------------------------------------------
# Port-lead registers
# ---------------------------------------------------------------------------
# The tree stage clocks the registers that take a lead port through buffers
# and inverters alone ahead of the others. The same rule picks them here, to
# the flow's depth of four cells, on the final netlist.
set lead_depth 4
set register_cells {}
foreach pin [dict values $sinks] {
    set cell [$pin instance]
    if {![string match fakeram* [get_property $cell ref_name]] && ![string match ICG* [get_property $cell ref_name]]} {
        dict set register_cells [get_full_name $cell] 1
    }
}

set lead_sources [list [list "" $lead_ports]]
if {$block_lead_ports ne ""} {
    foreach instance $instances {
        lappend lead_sources [list $instance $block_lead_ports]
    }
}
# Buffers placed after the tree, such as hold repair on the inputs, can take
# a register beyond that depth. Such registers stay with the others, which
# overstates the skew rather than hiding it, and are counted in the report.
set leading {}
set beyond {}
foreach source $lead_sources {
    lassign $source instance patterns
    set found 0
    foreach pattern $patterns {
        if {$instance eq ""} {
            set pins [lmap port [get_ports -quiet $pattern -filter "direction == input"] {
                [sta::top_instance] find_pin [get_full_name $port]
            }]
            set prefix ""
        } else {
            set pins [get_pins -quiet "$instance/$pattern" -filter "direction == input"]
            set prefix "$instance/"
        }
        if {![llength $pins]} {
            fail "lead port pattern $pattern matches no input of [expr {$instance eq "" ? $design : $instance}]"
        }
        foreach pin $pins {
            foreach name [lead_loads $pin $prefix $lead_depth] {
                if {[dict exists $register_cells $name]} {
                    dict set leading $name 1
                    incr found
                }
            }
            foreach name [lead_loads $pin $prefix 64] {
                if {[dict exists $register_cells $name]} {
                    dict set beyond $name 1
                }
            }
        }
    }
    if {!$found} {
        fail "no register of [expr {$instance eq "" ? $design : $instance}] takes a lead port ($patterns)"
    }
}
set beyond [dict keys [dict remove $beyond {*}[dict keys $leading]]]

set arrivals {}
foreach pin [dict values $sinks] {
    set group [group_of $pin $instances]
    set part [expr {[dict exists $leading [get_full_name [$pin instance]]] ? "lead" : "aside"}]
    dict for {clock time} [latencies $pin] {
        dict lappend arrivals [list $clock $group] $time
        if {$group ne "SRAM"} {
            dict lappend arrivals [list $clock $group $part] $time
        }
    }
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
    if {![dict exists $arrivals [list $clock registers]]} {
        fail "no register of $design reports an arrival of $clock"
    }
}
foreach group [list registers {*}$instances] {
    if {$group ne "registers" && $block_lead_ports eq ""} {
        continue
    }
    set timed 0
    foreach clock $clocks {
        incr timed [dict exists $arrivals [list $clock $group lead]]
    }
    if {!$timed} {
        fail "no port-lead register of $group reports a clock arrival"
    }
}

# ---------------------------------------------------------------------------
# Chain neighbours
# ---------------------------------------------------------------------------
# A scan path runs from one register's output into the next one's SI, with
# at most buffers between them, and holds only if the capture clock comes
# late by less than the launch register's clock-to-output delay. Each SI is
# traced back through buffers and inverters to the register that drives it.
# A block's scan_out pin that drives a top register directly is followed
# into the block, to the register behind it: the top of release 1.1 takes
# eight slice chains so (r47).
proc chain_launch {pin} {
    set net [$pin net]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set driver $other
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [[$driver instance] liberty_cell]
        if {$cell eq "NULL"} {
            set term [$driver term]
            if {$term eq "NULL"} {
                fail "scan path through [get_full_name $driver], which has neither a cell nor a net inside"
            }
            set net [$term net]
            continue
        }
        if {[$cell is_buffer] || [$cell is_inverter]} {
            set net [[lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0] net]
            continue
        }
        return [get_pins -quiet [get_full_name [$driver instance]]/CLK]
    }
    return ""
}

set chain_pairs {}
foreach pin [get_pins -quiet -hierarchical */SI] {
    set capture [get_pins -quiet [get_full_name [$pin instance]]/CLK]
    set launch [chain_launch $pin]
    if {$capture eq "" || $launch eq ""} {
        continue
    }
    set late [latencies $capture]
    set early [latencies $launch]
    set lead [expr {[dict exists $leading [get_full_name [$launch instance]]]
                    || [dict exists $leading [get_full_name [$capture instance]]]}]
    dict for {clock time} $late {
        if {[dict exists $early $clock]} {
            lappend chain_pairs [list [expr {$time - [dict get $early $clock]}] $clock \
                [get_full_name $launch] [get_full_name $capture] $lead]
        }
    }
}
if {![llength $chain_pairs]} {
    fail "no scan path from a register into an SI pin was found"
}
set chain_pairs [lsort -real -decreasing -index 0 $chain_pairs]
set chain_lead [lsearch -all -inline -exact -index 4 $chain_pairs 1]
set chain_other [lsearch -all -inline -exact -index 4 $chain_pairs 0]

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
puts $channel "Port-lead registers take a lead port ($lead_ports) through at most $lead_depth buffers or"
puts $channel "inverters and are clocked ahead of the others by plan. Registers that take one only through more"
puts $channel "buffers are counted with the others: [llength $beyond] of them."
if {$block_lead_ports ne ""} {
    puts $channel "In each block instance the block's own lead ports ($block_lead_ports) are used."
}
puts $channel ""
puts $channel [format "%-10s %-34s %6s %8s %8s %8s %8s" Clock Sinks Count Min Mean Max Skew]
foreach clock $clocks {
    foreach group [list registers SRAM {*}$instances] {
        if {$group eq "registers"} {
            set rows [list [list $group] [list $group aside] [list $group lead]]
            set names [list registers "registers, port lead aside" "port-lead registers"]
        } elseif {$group ne "SRAM" && $block_lead_ports ne ""} {
            set rows [list [list $group] [list $group aside] [list $group lead]]
            set names [list $group "$group, port lead aside" "$group, port-lead registers"]
        } else {
            set rows [list [list $group]]
            set names [list $group]
        }
        foreach row $rows name $names {
            if {[dict exists $arrivals [list $clock {*}$row]]} {
                lassign [summary [dict get $arrivals [list $clock {*}$row]]] number low mean high spread
                puts $channel [format "%-10s %-34s %6d %8s %8s %8s %8s" $clock $name $number \
                    [ps $low] [ps $mean] [ps $high] [ps $spread]]
            }
        }
    }
}

set limit [sta::time_ui_sta $chain_limit]
set chain_kinds [list "with a port-lead register" $chain_lead "without one" $chain_other]
puts $channel ""
puts $channel "Chain neighbours: the capture register's latency less the launch register's, on each scan"
puts $channel "path from one register into the next one's SI. Pairs that a port-lead register launches or"
puts $channel "captures are counted apart."
puts $channel ""
puts $channel [format "%-28s %8s %14s" Pairs Count "Over $chain_limit ps"]
foreach {kind pairs} [list {*}$chain_kinds all $chain_pairs] {
    set over 0
    foreach pair $pairs {
        incr over [expr {[lindex $pair 0] > $limit}]
    }
    puts $channel [format "%-28s %8d %14d" $kind [llength $pairs] $over]
}

foreach {kind pairs} $chain_kinds {
    puts $channel ""
    puts $channel "Largest $kind"
    puts $channel ""
    puts $channel [format "%-10s %8s  %-56s %s" Clock Skew Launch Capture]
    foreach pair [lrange $pairs 0 4] {
        lassign $pair skew clock launch capture
        puts $channel [format "%-10s %8s  %-56s %s" $clock [ps $skew] $launch $capture]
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
