# routes the nets that an incremental session changed. The rails' V1 stacks get the routing
# stage's keep-out for the time of the route, since the router does not know the deck's V1.S.3
proc route_changes {stage} {
    set block [ord::get_db_block]
    global_route -end_incremental

    set v1 [[ord::get_db_tech] findLayer V1]
    set keep_out [expr {round(0.030 * [$block getDbUnitsPerMicron])}]
    set obstructions {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] || [$wire getBlockVia] eq "NULL" || [[[$wire getBlockVia] getBottomLayer] getName] ne "M1"} {
                    continue
                }
                set box [$wire getBox]
                lappend obstructions [odb::dbObstruction_create $block $v1 [expr {[$box xMin] - $keep_out}] \
                    [expr {[$box yMin] - $keep_out}] [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
            }
        }
    }
    detailed_route -verbose 0
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }

    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    set wiring_faults [check_wiring]
    puts "$stage: [llength $unrouted] unrouted nets, $wiring_faults wiring faults"
    if {[llength $unrouted] || $wiring_faults} {
        error "$stage: the changed nets did not route ([lrange $unrouted 0 4])"
    }
}
