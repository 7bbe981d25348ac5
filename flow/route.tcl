source flow/setup.tcl

read_db $build_dir/6_grt.odb
set ::clock_tree_built 1
design_settings
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

source flow/rail_cuts.tcl

# occupied sites of each row, for moves of the flops that stand beside a rail's cuts
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_pieces {}
set row_orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orients [$box yMin] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        set taken([$box yMin],$x) $inst
    }
}
proc free_place {inst x y width} {
    set fits 0
    if {![dict exists $::row_pieces $y]} {
        return 0
    }
    foreach piece [dict get $::row_pieces $y] {
        lassign $piece low high
        if {$x >= $low && $x + $width <= $high} {
            set fits 1
        }
    }
    if {!$fits} {
        return 0
    }
    for {set site $x} {$site < $x + $width} {incr site $::site_width} {
        if {[info exists ::taken($y,$site)] && $::taken($y,$site) ne $inst} {
            return 0
        }
    }
    return 1
}

set moved 0
set stuck 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [lindex [split [$master getName] _] 0]
    if {![dict exists $rail_cut_offsets $kind]} {
        continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set rail [expr {$orient in {R0 MY} ? [$box yMin] : [$box yMax]}]
    set x [$box xMin]
    set y [$box yMin]
    if {![rail_conflict $rail [flop_cuts $master $x $orient]]} {
        continue
    }
    set width [$master getWidth]
    set target ""

    # along its own row first, then in the rows next to it, which have the other orientation
    foreach shift {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -7 7 -8 8} {
        set new_y [expr {$y + $shift * $row_height}]
        if {![dict exists $row_orients $new_y]} {
            continue
        }
        set new_orient [expr {$shift % 2 == 0 ? $orient : [dict get {R0 MX MX R0 MY R180 R180 MY} $orient]}]
        set new_rail [expr {$new_orient in {R0 MY} ? $new_y : $new_y + $row_height}]
        for {set step [expr {$shift == 0 ? 1 : 0}]} {$step <= 400 && $target eq ""} {incr step} {
            foreach sign {1 -1} {
                set candidate [expr {$x + $sign * $step * $site_width}]
                if {[free_place $inst $candidate $new_y $width] && ![rail_conflict $new_rail [flop_cuts $master $candidate $new_orient]]} {
                    set target [list $candidate $new_y $new_orient]
                    break
                }
            }
        }
        if {$target ne ""} {
            break
        }
    }
    if {$target eq ""} {
        incr stuck
        continue
    }
    lassign $target new_x new_y new_orient
    for {set site $x} {$site < $x + $width} {incr site $site_width} {
        unset taken($y,$site)
    }
    for {set site $new_x} {$site < $new_x + $width} {incr site $site_width} {
        set taken($new_y,$site) $inst
    }
    $inst setOrient $new_orient
    $inst setLocation $new_x $new_y
    incr moved
}
puts "route: $moved scan flops moved clear of the rails' V1 cuts, $stuck left beside them"
if {$stuck} {
    error "route: $stuck scan flops found no place clear of the rails' V1 cuts"
}

# the router does not know V1.S.3 either, and put signal cuts beside the stacks' cuts (89
# markers in the sampled windows of run 13 without this). Each stack's V1 array gets an
# obstruction 30 nm larger on every side for routing, and the final stage takes them out
set tech [ord::get_db_tech]
set v1 [$tech findLayer V1]
set keep_out [expr {round(0.030 * [$block getDbUnitsPerMicron])}]
set obstructions 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] || [$wire getBlockVia] eq "NULL" || [[[$wire getBlockVia] getBottomLayer] getName] ne "M1"} {
                continue
            }
            set box [$wire getBox]
            odb::dbObstruction_create $block $v1 [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
                [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]
            incr obstructions
        }
    }
}
puts "route: $obstructions V1 obstructions around the rails' via stacks"

detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1

# repair on extracted wires, routed again where it changes the design
set extraction_rules $platform_dir/rcx_patterns.rules
repair_routed_timing -extract_args "-ext_model_file $extraction_rules" -setup_margin 0 -hold_margin 0 \
    -design_args "-slew_margin 20 -cap_margin 10"

# fillers after the last repair, then the checks of the routed design
filler_placement $filler_masters
global_connect
check_placement -verbose
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $reports/7_route_drc.rpt -verbose 0
set markers_file [open $reports/7_route_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $markers_file]]
close $markers_file

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}

write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def

# timing on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/7_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $reports/7_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_route_limits.rpt
puts "timing: setup wns [format %.1f [expr {min(0, [worst_slack -max])}]] ps, tns [format %.1f [total_negative_slack -max]] ps,\
    hold worst slack [format %.1f [worst_slack -min]] ps (extracted)"
puts "route: $drc_count router violations, $wiring_faults wiring faults, [llength $unrouted] unrouted nets"
report_design_area
