# ---------------------------------------------------------------------------
# pre_cts.tcl : SRAM clock pins off the tree builder
# ---------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocked SRAMs
# far from their registers. Their clock pins are disconnected here and
# joined to the register tree by post_cts.tcl in the same session.
set block [ord::get_db_block]
set ::detached_clock_pins {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch -exact $::env(REGISTER_TREE_MACROS) [$master getName]] < 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::detached_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 930 "pre_cts: [llength $::detached_clock_pins] macro clock pins held off the tree"

# Hardened blocks are also held off the tree, and post_cts.tcl feeds their
# clock pins from the clock root, ahead of the registers by about the
# blocks' own insertion delay.
set ::early_clock_pins {}
if {[info exists ::env(EARLY_CLOCK_MACROS)]} {
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::env(EARLY_CLOCK_MACROS) [[$inst getMaster] getName]] < 0} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
                continue
            }
            lappend ::early_clock_pins [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
    utl::info FLW 934 "pre_cts: [llength $::early_clock_pins] block clock pins held off the tree"
}
