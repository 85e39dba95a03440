# ---------------------------------------------------------------------------
# middle_gap.tcl : placement blockage between the SRAM pairs
# ---------------------------------------------------------------------------
# No SRAM pin faces the gap between the two pairs. Cells placed there took
# the vertical tracks at its mouth, under the SRAMs' bottom edge, and global
# routing overflowed in that row, so global placement keeps out of it. The
# blockage is soft: a hard one takes the rows from the end caps and taps that
# are already there, and the legalizer then rejects them (DPL-0004).
set block [ord::get_db_block]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [list [lindex [$inst getLocation] 0] $inst]
    }
}
set srams [lsort -integer -index 0 $srams]
set west [[lindex $srams 1 1] getBBox]
set east [[lindex $srams 2 1] getBBox]

set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$east yMax]]
$blockage setSoft
set micron [$block getDbUnitsPerMicron]
utl::info FLW 940 [format "middle_gap: soft blockage %.3f to %.3f um across, %.3f to %.3f um up" \
    [expr {[$west xMax] / double($micron)}] [expr {[$east xMin] / double($micron)}] \
    [expr {[$west yMin] / double($micron)}] [expr {[$east yMax] / double($micron)}]]
