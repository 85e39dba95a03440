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
