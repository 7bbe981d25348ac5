# scan flops keep two V1 cuts 27 nm from one rail in their layout, which their LEF does not
# show. Where a rail's via stack has a cut within 15 nm of one sideways, the deck's V1.S.3
# (30 nm corner to corner) fails, so such a flop is moved along its row to the nearest free
# place clear of the stack. The offsets are those of the kit's cell layouts (R0, left edges).
set rail_cut_offsets {SDFHx1 {0.216 1.206} SDFHx2 {0.216 1.206} SDFHx3 {0.216 1.206}}
set dbu [$block getDbUnitsPerMicron]
set cut_width [expr {round(0.018 * $dbu)}]
set cut_clearance [expr {round(0.015 * $dbu)}]

# the rails' V1 cuts, by rail
set rail_cuts {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} {
                continue
            }
            set via [$wire getBlockVia]
            if {[[$via getBottomLayer] getName] ne "M1"} {
                continue
            }
            lassign [$wire getViaXY] via_x via_y
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] eq "V1"} {
                    dict lappend rail_cuts $via_y [list [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]]
                }
            }
        }
    }
}

proc flop_cuts {master x orient} {
    set kind [lindex [split [$master getName] _] 0]
    set cuts {}
    foreach offset [dict get $::rail_cut_offsets $kind] {
        set left [expr {round($offset * $::dbu)}]
        if {$orient in {MY R180}} {
            set left [expr {[$master getWidth] - $left - $::cut_width}]
        }
        lappend cuts [expr {$x + $left}]
    }
    return $cuts
}
proc rail_conflict {rail cuts} {
    if {![dict exists $::rail_cuts $rail]} {
        return 0
    }
    foreach rail_cut [dict get $::rail_cuts $rail] {
        lassign $rail_cut low high
        foreach left $cuts {
            if {$left < $high + $::cut_clearance && $left + $::cut_width > $low - $::cut_clearance} {
                return 1
            }
        }
    }
    return 0
}

proc rail_cut_conflicts {} {
    set found 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $::rail_cut_offsets [lindex [split [$master getName] _] 0]]} {
            continue
        }
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set rail [expr {$orient in {R0 MY} ? [$box yMin] : [$box yMax]}]
        if {[rail_conflict $rail [flop_cuts $master [$box xMin] $orient]]} {
            incr found
        }
    }
    return $found
}
