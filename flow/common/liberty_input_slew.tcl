# ---------------------------------------------------------------------------
# liberty_input_slew.tcl : slew limit on a block view's input pins
# ---------------------------------------------------------------------------
# write_timing_model gives a block's input pins no max_transition, so the
# level above may drive them with any slew. With the slices flat, their first
# cells saw up to 645.3 ps at SS against the cells' 320 ps. Each input pin and
# bus of the view gets the limit that the block's own first cells allow, less
# the slew that the block's wire from the pin to them adds. The limit is in
# the view's time unit, which must be 1 ps.
proc limit_input_slew {path limit} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "limit_input_slew: $path does not give its times in 1 ps"
    }
    if {[regexp {max_transition} $text]} {
        error "limit_input_slew: $path already holds a max_transition"
    }
    set lines {}
    set count 0
    foreach line [split $text "\n"] {
        lappend lines $line
        if {[regexp {^(\s*)direction\s*:\s*input\s*;\s*$} $line -> indent]} {
            lappend lines "${indent}max_transition : $limit;"
            incr count
        }
    }
    if {$count == 0} {
        error "limit_input_slew: $path has no input pin"
    }
    set file [open $path w]
    puts -nonewline $file [join $lines "\n"]
    close $file
    puts "limit_input_slew: $count input pins and buses of $path limited to $limit ps"
    return $count
}
