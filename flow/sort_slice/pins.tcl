# ---------------------------------------------------------------------------
# pins.tcl : every sort slice pin on the south edge
# ---------------------------------------------------------------------------
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend names [$bterm getName]
    }
}
set_io_pin_constraint -region bottom:* -pin_names $names
