# sites of the released layout that new cells may take: empty ones and those of fillers and decaps
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set first_row_y ""
set row_pieces {}
set row_orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orients [$box yMin] [$row getOrient]
    if {$first_row_y eq "" || [$box yMin] < $first_row_y} {
        set first_row_y [$box yMin]
    }
}

array set site_owner {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        set site_owner([$box yMin],$x) $inst
    }
}
set fill_removed 0

proc is_fill {inst} {
    expr {[[$inst getMaster] getName] in $::filler_masters}
}

# a place is free when it lies in one row piece and every site in it is empty or holds fill
proc fill_place_free {x y width} {
    set inside 0
    foreach piece [dict get $::row_pieces $y] {
        lassign $piece low high
        if {$x >= $low && $x + $width <= $high} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    for {set site $x} {$site < $x + $width} {incr site $::site_width} {
        if {[info exists ::site_owner($y,$site)] && ![is_fill $::site_owner($y,$site)]} {
            return 0
        }
    }
    return 1
}

# nearest free place to a point, searching rows outward. Scan flip-flops also keep clear of
# the rails' V1 cuts, as the routing stage does for the released ones
proc place_in_fill {inst x y {reach 600}} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set scan [dict exists $::rail_cut_offsets [lindex [split [$master getName] _] 0]]
    set base_y [expr {$::first_row_y + round(double($y - $::first_row_y) / $::row_height) * $::row_height}]
    set base_x [expr {($x / $::site_width) * $::site_width}]
    set target ""
    for {set shift 0} {$shift <= 40 && $target eq ""} {incr shift} {
        foreach sign {1 -1} {
            set row_y [expr {$base_y + $sign * $shift * $::row_height}]
            if {![dict exists $::row_orients $row_y] || $target ne ""} {
                continue
            }
            set orient [dict get $::row_orients $row_y]
            for {set step 0} {$step <= $reach && $target eq ""} {incr step} {
                foreach side {1 -1} {
                    set candidate [expr {$base_x + $side * $step * $::site_width}]
                    if {![fill_place_free $candidate $row_y $width]} {
                        continue
                    }
                    if {$scan} {
                        set rail [expr {$orient in {R0 MY} ? $row_y : $row_y + $::row_height}]
                        if {[rail_conflict $rail [flop_cuts $master $candidate $orient]]} {
                            continue
                        }
                    }
                    set target [list $candidate $row_y $orient]
                    break
                }
            }
        }
    }
    if {$target eq ""} {
        error "no free place for [$inst getName] near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
    }
    lassign $target new_x new_y orient
    for {set site $new_x} {$site < $new_x + $width} {incr site $::site_width} {
        if {[info exists ::site_owner($new_y,$site)]} {
            set fill $::site_owner($new_y,$site)
            set box [$fill getBBox]
            for {set taken [$box xMin]} {$taken < [$box xMax]} {incr taken $::site_width} {
                unset ::site_owner($new_y,$taken)
            }
            odb::dbInst_destroy $fill
            incr ::fill_removed
        }
    }
    $inst setOrient $orient
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus FIRM
    for {set site $new_x} {$site < $new_x + $width} {incr site $::site_width} {
        set ::site_owner($new_y,$site) $inst
    }
    return $target
}
