# ---------------------------------------------------------------------------
# eco_block_outputs.tcl : buffers on slice outputs with slow nets
# ---------------------------------------------------------------------------
# A slice's Liberty view reads the slew of its outputs' nets up to 1.31
# times under flat timing at SS (r58), so a net from a block output whose
# loads see more than ECO_BLOCK_OUTPUT_SLEW ps through the view gets a
# buffer beside the pin. The net keeps its name and loads, and the output
# drives only the buffer. The buffers are legalized here with every other
# cell locked; the round that follows routes them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set limit $::env(ECO_BLOCK_OUTPUT_SLEW)

# Slew at the loads
set slow {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set worst 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set name [string map {\\ ""} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                utl::error FLW 956 "eco_block_outputs: no timing pin $name on [$net getName]"
            }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $limit} {
            lappend slow [list $iterm $worst]
        }
    }
}

# Buffers
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set count 0
foreach entry $slow {
    lassign $entry iterm worst
    set net [$iterm getNet]
    set stub [odb::dbNet_create $block block_out_net_[incr count]]
    set buffer [odb::dbInst_create $block $buffer_master block_out_buffer_$count]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm Y] connect $net
    lassign [center [$iterm getBBox]] pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 957 [format "eco_block_outputs: %s/%s reads %.1f ps at its loads and gets block_out_buffer_%d" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $worst $count]
}
utl::info FLW 958 "eco_block_outputs: $count buffers on block outputs over $limit ps"

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_final.odb
