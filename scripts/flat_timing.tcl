# ---------------------------------------------------------------------------
# flat_timing.tcl : setup and hold of a level with its slices flat
# ---------------------------------------------------------------------------
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts stderr "flat_timing: FAIL: $message"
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

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
set design   [setting TIMING_DESIGN]
set mode     [setting TIMING_MODE]
set corner   [setting TIMING_CORNER]
set platform [setting PLATFORM_DIR build/platform/asap7]
set report   [setting TIMING_REPORT]
set count    [setting TIMING_PATHS 5]

if {$design eq "" || $mode ni {func shift} || $corner ni {slow fast} || $report eq ""} {
    fail "set TIMING_DESIGN, TIMING_MODE (func or shift), TIMING_CORNER (slow or fast) and TIMING_REPORT"
}
set sdc [setting TIMING_SDC constraints/${design}_${mode}.sdc]
set work [file dirname [file normalize $report]]
file mkdir $work
file delete -force $report

# The level itself, then each hardened block as module, netlist and SPEF.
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
need_file "SDC of mode $mode" $sdc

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
        need_file "Liberty" $path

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

set leaves 0
set unresolved {}
set instances {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        if {$block ne "" && [get_property $cell ref_name] eq $block} {
            lappend instances [get_full_name $cell]
        }
        continue
    }
    incr leaves
    if {[$cell liberty_cell] eq "NULL"} {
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
# The sign-off extraction writes '|' as the divider where a flat name holds
# a slash, so each file is read with its own divider.
proc read_parasitics {levels instances} {
    lassign [lindex $levels 0] name netlist spef
    read_spef_divided $spef
    foreach instance $instances {
        read_spef_divided [lindex $levels 1 2] $instance
    }
}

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

read_parasitics $levels $instances

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SDC measures port budgets from the built tree's mean arrival.
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# The top's SDC derates only its own SRAMs, and flat it also holds the
# slices' SRAMs, so every typical-only SRAM gets the 10% here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC's arrival queries leave reduced net models that its later loads
# do not reach, so the parasitics are read again.
read_parasitics $levels $instances

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------
# A driver on a net without loads (a tree's dummy load) needs no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set missing {}
set reading ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> found reading]} {
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $reading eq ""} {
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
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        continue
    }
    lappend missing "$name ($reading)"
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "report_parasitic_annotation gave no count"
}
if {[llength $missing]} {
    fail "[llength $missing] loaded drivers lack parasitics: [lrange $missing 0 9]"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
set failures {}
set rows {}
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {$worst > 1e20} {
        fail "no endpoint is constrained for $check"
    }
    set tns [total_negative_slack -$side]
    set violations [sta::endpoint_violation_count $side]
    lappend rows [format "%-8s %12.1f %12.1f %12d" $check $worst $tns $violations]
    if {$worst < 0} {
        lappend failures "$check worst slack [format %.1f $worst] ps at $violations endpoints"
    }
}

# Slew against Liberty's limits, flat: the slices' Liberty views give their
# input pins no limit, so only here does a slice's first cell meet the slew
# that the top's net gives it.
with_output_to_variable slews {report_check_types -max_slew -violators}
set slew_pins 0
set slew_worst 0
set slew_lines {}
foreach text [split $slews "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $text -> pin limit slew slack]} {
        incr slew_pins
        if {$slack < $slew_worst} {
            set slew_worst $slack
        }
        if {[llength $slew_lines] < $count} {
            lappend slew_lines $text
        }
    } elseif {[string match "*VIOLATED*" $text]} {
        fail "unparsed slew report line: $text"
    }
}
lappend rows [format "%-8s %12.1f %12s %12d" slew $slew_worst - $slew_pins]
if {$slew_pins > 0} {
    lappend failures "slew over Liberty's limit on $slew_pins pins, worst by [format %.1f [expr {-$slew_worst}]] ps"
}

# ---------------------------------------------------------------------------
# Slice boundary
# ---------------------------------------------------------------------------
# The leaf pins that a boundary pin's net loads on the far side, inside the
# instance for an input and outside it for an output. Clock pins are left
# out, because their slack is that of every path the clock launches.
proc far_loads {instance pin} {
    set inward [expr {[get_property $pin direction] eq "input"}]
    set loads {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {![$other is_leaf] || ![$other is_load] || [sta::is_clock $other]} {
            continue
        }
        if {([string first "$instance/" [get_full_name $other]] == 0) == $inward} {
            lappend loads $other
        }
    }
    $pins finish
    return $loads
}

# Every path through a far load crosses the boundary, so its pin slack is
# the worst slack of the crossing paths.
proc worst_slack_of {pins side} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack < 1e20 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

set boundary {}
set crossing {}
foreach instance $instances {
    set inward {}
    set outward {}
    foreach pin [get_pins -quiet "$instance/*"] {
        if {[get_property $pin direction] eq "input"} {
            lappend inward {*}[far_loads $instance $pin]
        } else {
            lappend outward {*}[far_loads $instance $pin]
        }
    }
    if {![llength $inward] || ![llength $outward]} {
        fail "no path crosses the boundary of $instance"
    }
    lappend crossing {*}$inward {*}$outward
    set row [format "%-24s" $instance]
    foreach side {max min} {
        append row [format " %10s %10s" [worst_slack_of $inward $side] [worst_slack_of $outward $side]]
    }
    lappend boundary $row
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set channel [open $report w]
puts $channel "Flat timing of $design, mode $mode, corner $corner"
puts $channel ""
foreach level $levels {
    lassign $level name netlist spef
    puts $channel [format "%-12s netlist %s" $name $netlist]
    puts $channel [format "%-12s SPEF    %s" "" $spef]
}
puts $channel [format "%-12s %s" SDC $sdc]
puts $channel ""
if {$block eq ""} {
    puts $channel "$leaves leaf cells linked and every loaded net annotated."
} else {
    puts $channel "$leaves leaf cells linked, [llength $instances] instances of $block, every loaded net annotated."
}
puts $channel "Derates are 0.95 early and 1.05 late, and 0.90 and 1.10 on SRAMs. Uncertainty is the SDC's."
puts $channel ""
puts $channel [format "%-8s %12s %12s %12s" Check "Worst (ps)" "TNS (ps)" Violations]
puts $channel "For slew, Worst is the least slack against the limit and Violations counts pins."
puts $channel [join $rows \n]
puts $channel ""
if {[llength $instances]} {
    puts $channel "Worst slack (ps) of paths through each instance's inputs and outputs"
    puts $channel [format "%-24s %10s %10s %10s %10s" Instance "Setup in" "Setup out" "Hold in" "Hold out"]
    puts $channel [join $boundary \n]
} else {
    puts $channel "No hardened block is instantiated, so no path crosses a block boundary."
}
puts $channel ""
close $channel

proc heading {report text} {
    set channel [open $report a]
    puts $channel "\n$text\n"
    close $channel
}

foreach {check side} {setup max hold min} {
    if {[llength $crossing]} {
        heading $report "Worst $check paths across a block boundary"
        report_checks -through $crossing -path_delay $side -group_path_count $count -endpoint_path_count 1 \
            -fields {slew cap} -digits 1 >> $report
    }
    heading $report "Worst $check paths"
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 \
        -fields {slew cap} -digits 1 >> $report
}

heading $report "Pins over their slew limit (worst $count)"
set channel [open $report a]
puts $channel [join $slew_lines \n]
close $channel

set channel [open $report a]
if {[llength $failures]} {
    puts $channel "FAIL: [join $failures {; }]"
} else {
    puts $channel "PASS"
}
close $channel

puts [join $rows \n]
if {[llength $failures]} {
    fail "[join $failures {; }]; see $report"
}
puts "flat_timing: PASS, $design $mode $corner; see $report"
