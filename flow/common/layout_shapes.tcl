# ---------------------------------------------------------------------------
# layout_shapes.tcl : die, cells, macros, pins and straps as rectangles
# ---------------------------------------------------------------------------
# openroad -exit layout_shapes.tcl, with SHAPES_ODB and SHAPES_OUT set
read_db $::env(SHAPES_ODB)
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set out [open $::env(SHAPES_OUT) w]

proc emit {kind box} {
    global out scale
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] \
        [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
}

emit die [$block getDieArea]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind tap
    } elseif {[$master isSequential]} {
        set kind register
    } else {
        set kind cell
    }
    emit $kind [$inst getBBox]
}

foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            emit pin $box
        }
    }
}

foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                emit strap $box
            }
        }
    }
}
close $out
