# ---------------------------------------------------------------------------
# scan_replace.tcl : scan flops in place of plain flops
# ---------------------------------------------------------------------------
# odb's swapMaster refuses masters with more pins, so each flop is rebuilt on
# its scan twin under the same name, which keeps register names for the
# equivalence check.

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
    utl::error FLW 901 "scan_replace: no scan_en port"
}
set scan_en [$scan_en_port getNet]

# ---------------------------------------------------------------------------
# Scan twins
# ---------------------------------------------------------------------------
proc signal_pins {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return [lsort $names]
}

set scan_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isSequential] && [signal_pins $master] eq {CLK D QN SE SI}} {
            lappend scan_masters $master
        }
    }
}

# A twin has the same clock edge, Vt and the nearest drive at or above.
proc scan_twin {flop scan_masters} {
    if {![regexp {^DFF([HL])QNx(\d+)_(\w+)$} [$flop getName] -> edge drive flavour]} {
        return NULL
    }
    set best NULL
    set best_drive 0
    foreach master $scan_masters {
        if {![regexp "^SDF${edge}x(\\d+)_${flavour}\$" [$master getName] -> candidate]} {
            continue
        }
        if {$candidate >= $drive && ($best eq "NULL" || $candidate < $best_drive)} {
            set best $master
            set best_drive $candidate
        }
    }
    return $best
}

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------
set swapped 0
set latches {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set pins [signal_pins $master]
    if {$pins eq {CLK D QN SE SI}} {
        continue
    }
    if {"ENA" in $pins && "GCLK" in $pins} {
        continue
    }
    if {$pins eq {CLK D Q} && ![string match DFF* [$master getName]]} {
        lappend latches [$inst getName]
        continue
    }
    set twin [scan_twin $master $scan_masters]
    if {$twin eq "NULL"} {
        utl::error FLW 902 "scan_replace: [$inst getName] ([$master getName]) has no scan twin; flops with Q belong in DONT_USE_CELLS"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}

# ---------------------------------------------------------------------------
# Clock gate test enables
# ---------------------------------------------------------------------------
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || "GCLK" ni [signal_pins $master]} {
        continue
    }
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_en} {
        if {[$enable getNet] ne "NULL"} {
            $enable disconnect
        }
        $enable connect $scan_en
        utl::warn FLW 903 "scan_replace: [$inst getName] SE moved onto scan_en"
    }
    incr gates
}

utl::info FLW 904 "scan_replace: $swapped flops on scan twins, $gates clock gates on scan_en"
if {[llength $latches]} {
    utl::warn FLW 905 "scan_replace: latches outside scan: [join $latches {, }]"
}
