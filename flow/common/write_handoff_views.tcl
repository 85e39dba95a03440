# ---------------------------------------------------------------------------
# write_handoff_views.tcl : hand-off LEF and Liberty, one corner
# ---------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(HANDOFF_DESIGN)
set corner $::env(CORNERS)
set out    $::env(HANDOFF_OUT)
set extraction [dict get {slow SS typical TT fast FF} $corner]

read_db $::env(HANDOFF_ODB)
read_spef $out/${design}_$extraction.spef

# write_timing_model counts the clock port's driving cell into every arc,
# which made the top read hold about 25 ps better than flat timing. The
# view is written from a copy of the SDC without set_driving_cell.
set copy $::env(HANDOFF_WORK)/${design}_views.sdc
set source [open $::env(HANDOFF_SDC)]
set target [open $copy w]
foreach text [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" [string trim $text]]} {
        puts $target $text
    }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $out/${design}_$corner.lib
source [file join [file dirname [info script]] liberty_input_slew.tcl]
limit_input_slew $out/${design}_$corner.lib $::env(VIEW_INPUT_MAX_TRANSITION)
if {$corner ne "slow"} {
    exit
}
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# ---------------------------------------------------------------------------
# Keep-out in the abstract
# ---------------------------------------------------------------------------
# The abstract fills every occupied layer, which would hide the monitor
# keep-out from the chip. Its square is cut out of the fill of each layer
# that the database obstructs there, and of the implant layers, which have
# no rows under it.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $::micron}
    }
}

set holes [dict create]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "IMPLANT"} {
            dict lappend holes [$layer getName] [microns [$blockage getBBox]]
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend holes [[$box getTechLayer] getName] [microns $box]
}

# A rectangle less one hole, as up to four rectangles
proc subtract {rect hole} {
    lassign $rect x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        return [list $rect]
    }
    set pieces {}
    if {$hx0 > $x0} { lappend pieces [list $x0 $y0 $hx0 $y1] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $y0 $x1 $y1] }
    set left  [expr {max($x0, $hx0)}]
    set right [expr {min($x1, $hx1)}]
    if {$hy0 > $y0} { lappend pieces [list $left $y0 $right $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $left $hy1 $right $y1] }
    return $pieces
}

if {[dict size $holes]} {
    set source [open $out/$design.lef]
    set lines [split [read $source] "\n"]
    close $source

    set kept {}
    set inside 0
    set layer ""
    set cut 0
    foreach text $lines {
        if {[regexp {^\s*OBS\s*$} $text]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $text -> layer]} {
        } elseif {$inside && [dict exists $holes $layer] &&
                  [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $text -> indent x0 y0 x1 y1]} {
            set rects [list [list $x0 $y0 $x1 $y1]]
            foreach hole [dict get $holes $layer] {
                set rects [concat {*}[lmap rect $rects { subtract $rect $hole }]]
            }
            if {[llength $rects] != 1} {
                incr cut
            }
            foreach rect $rects {
                lappend kept [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
            }
            continue
        } elseif {[regexp {^\s*END\s*$} $text]} {
            set inside 0
        }
        lappend kept $text
    }
    if {!$cut} {
        error "no obstruction of the abstract covers the keep-out on [dict keys $holes]"
    }

    set target [open $out/$design.lef w]
    puts -nonewline $target [join $kept "\n"]
    close $target
    puts "handoff: keep-out cut from $cut obstructions on [join [dict keys $holes] {, }]"
}
