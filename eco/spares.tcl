source flow/setup.tcl

foreach name {ECO_IN ECO_OUT ECO_REPORT} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
design_settings
set block [ord::get_db_block]
source flow/rail_cuts.tcl
source eco/route_changes.tcl
global_route -start_incremental

# kinds of a cluster, widest first so that the large cells find room near the centre
set spare_kinds {
    flop  SDFHx1_ASAP7_75t_L  2
    icg   ICGx1_ASAP7_75t_SL  1
    ao22  AO22x1_ASAP7_75t_L  2
    aoi21 AOI21x1_ASAP7_75t_L 2
    oai21 OAI21x1_ASAP7_75t_L 2
    nand2 NAND2x1_ASAP7_75t_L 3
    nor2  NOR2x1_ASAP7_75t_L  3
    buf   BUFx2_ASAP7_75t_L   2
    inv   INVx1_ASAP7_75t_L   4
}

# regions: instances that locate them, the strip they are taken from and the cluster count
set regions {
    slice0    {^(u_read_crossbar\.slice\[0\]|collector\[[0-9]+\]\.u_collector\.operand\[[0-9]+\]\.slice\[0\])\.} any 4
    slice1    {^(u_read_crossbar\.slice\[1\]|collector\[[0-9]+\]\.u_collector\.operand\[[0-9]+\]\.slice\[1\])\.} any 4
    slice2    {^(u_read_crossbar\.slice\[2\]|collector\[[0-9]+\]\.u_collector\.operand\[[0-9]+\]\.slice\[2\])\.} any 4
    slice3    {^(u_read_crossbar\.slice\[3\]|collector\[[0-9]+\]\.u_collector\.operand\[[0-9]+\]\.slice\[3\])\.} any 4
    arbiter   {^(u_arbiter|u_read_crossbar\.scale_select|collector\[[0-9]+\]\.u_collector\.operand\[[0-9]+\]\.(scale_data|u_scale_gate))} any 2
    west      {^(u_request_queue|u_dispatch|u_writeback|u_conflict_counters)\.} west 3
    east      {^u_feed\.} east 5
    ahb       {^u_ahb_regs\.} any 1
    crossings {^(u_ctrl_crossing|u_snapshot_request|u_snapshot_return|u_main_reset_seen|u_fabric_reset_seen|u_reset_sync)\.(?!held_data|destination_data)} any 3
}

# a part whose placement spreads the west units over the center band takes their clusters from
# wherever those registers stand, as many as its shorter reach there needs, and gives the
# counters clusters of their own, so that their many registers do not draw the west clusters
if {[info exists ::env(SPARE_WEST_CLUSTERS)]} {
    set index [lsearch -exact $regions west]
    lset regions [expr {$index + 1}] {^(u_request_queue|u_dispatch|u_writeback)\.}
    lset regions [expr {$index + 2}] any
    lset regions [expr {$index + 3}] $::env(SPARE_WEST_CLUSTERS)
    lappend regions counters {^u_conflict_counters\.} any $::env(SPARE_COUNTER_CLUSTERS)
}

# the grade's placement spreads the AHB registers along the north edge beyond one cluster's
# reach (run 21: a nand2 50.2 um from u_ahb_regs.phase_read), so a part may give them more
if {[info exists ::env(SPARE_AHB_CLUSTERS)]} {
    set index [lsearch -exact $regions ahb]
    lset regions [expr {$index + 3}] $::env(SPARE_AHB_CLUSTERS)
}

set fill_master_names {}
foreach name $filler_masters {
    dict set fill_master_names $name 1
}
set tie_master [[ord::get_db] findMaster $tie_low_master]

# strips: west and east of all macros
set macro_boxes {}
set west_edge [[$block getCoreArea] xMax]
set east_edge [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set west_edge [expr {min($west_edge, [$box xMin])}]
        set east_edge [expr {max($east_edge, [$box xMax])}]
    }
}

# start state of every instance but the fill, and the points of each region
set start_state {}
set region_points {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $fill_master_names $master_name]} {
        continue
    }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    dict set start_state $name [list $master_name $x $y [$inst getOrient] [$inst getPlacementStatus]]
    set plain [string map {\\ {}} $name]
    if {[string first . $plain] < 0} {
        continue
    }
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {region pattern strip count} $regions {
        if {![regexp $pattern $plain]} {
            continue
        }
        if {($strip eq "west" && $centre_x >= $west_edge) || ($strip eq "east" && $centre_x <= $east_edge)} {
            continue
        }
        dict lappend region_points $region $centre_x $centre_y
    }
}

# k-means from the farthest points, which keeps well separated groups apart
proc cluster_centres {points count} {
    set size [expr {[llength $points] / 2}]
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centres [list [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]]
    while {[llength $centres] < $count} {
        set far_distance -1
        foreach {x y} $points {
            set nearest inf
            foreach centre $centres {
                lassign $centre cx cy
                set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
            }
            if {$nearest > $far_distance} {
                set far_distance $nearest
                set far [list $x $y]
            }
        }
        lappend centres $far
    }
    for {set round 0} {$round < 50} {incr round} {
        set sums {}
        foreach {x y} $points {
            set best 0
            set best_distance inf
            set index 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $index
                }
                incr index
            }
            if {[dict exists $sums $best]} {
                lassign [dict get $sums $best] count_in sx sy
            } else {
                lassign {0 0.0 0.0} count_in sx sy
            }
            dict set sums $best [list [incr count_in] [expr {$sx + $x}] [expr {$sy + $y}]]
        }
        set moved {}
        set index 0
        foreach centre $centres {
            if {[dict exists $sums $index]} {
                lassign [dict get $sums $index] count_in sx sy
                lappend moved [list [expr {$sx / $count_in}] [expr {$sy / $count_in}]]
            } else {
                lappend moved $centre
            }
            incr index
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    return [lmap centre $centres { lmap value $centre { expr {round($value)} } }]
}

# rows and the runs of fill in them, each item {low high instance}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orients {}
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_orients [$box yMin] [$row getOrient]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $row_orients]]

set fill_items {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $fill_master_names $master_name]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend fill_items [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set run_count 0
array set row_runs {}
foreach y $row_ys {
    set row_runs($y) {}
    if {![dict exists $fill_items $y]} {
        continue
    }
    set run {}
    foreach item [lsort -integer -index 0 [dict get $fill_items $y]] {
        set flavour [expr {[string match *_SL [[[lindex $item 2] getMaster] getName]] ? "SL" : "L"}]
        if {[llength $run] && ([lindex $run end 1] != [lindex $item 0] || $flavour ne $run_flavour($run_count))} {
            set run_items($run_count) $run
            set run {}
        }
        if {![llength $run]} {
            incr run_count
            set run_y($run_count) $y
            set run_flavour($run_count) $flavour
            lappend row_runs($y) $run_count
        }
        lappend run $item
    }
    set run_items($run_count) $run
}
unset fill_items

# nearest place in a run of fill, as {run x y orientation}
proc find_place {master target_x target_y} {
    set width [$master getWidth]
    set height [$master getHeight]
    set flop [dict exists $::rail_cut_offsets [lindex [split [$master getName] _] 0]]
    for {set reach [expr {20 * $::dbu}]} {$reach <= 400 * $::dbu} {set reach [expr {2 * $reach}]} {
        set best {}
        set best_cost inf
        foreach y $::row_ys {
            if {abs($y + $height / 2 - $target_y) > $reach} {
                continue
            }
            set orient [dict get $::row_orients $y]
            set rail [expr {$orient in {R0 MY} ? $y : $y + $height}]
            foreach id $::row_runs($y) {
                set items $::run_items($id)
                if {![llength $items]} {
                    continue
                }
                set low [lindex $items 0 0]
                set high [lindex $items end 1]
                if {$high - $low < $width || $high < $target_x - $reach || $low > $target_x + $reach} {
                    continue
                }
                set x [expr {$low + round(($target_x - $width / 2.0 - $low) / $::site_width) * $::site_width}]
                set x [expr {min(max($x, $low), $high - $width)}]
                if {$flop} {
                    set clear ""
                    for {set step 0} {$step * $::site_width <= $high - $low && $clear eq ""} {incr step} {
                        foreach candidate [list [expr {$x - $step * $::site_width}] [expr {$x + $step * $::site_width}]] {
                            if {$candidate >= $low && $candidate + $width <= $high \
                                    && ![rail_conflict $rail [flop_cuts $master $candidate $orient]]} {
                                set clear $candidate
                                break
                            }
                        }
                    }
                    if {$clear eq ""} {
                        continue
                    }
                    set x $clear
                }
                set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $id $x $y $orient]
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    error "spares: no fill of [$master getName] width within 400 um of $target_x $target_y"
}

# takes the fill under a new cell, and splits its run into what is left on either side. Fill
# takes the flavour of the cell on its left. Under a cell of the other flavour the fill on its
# right is taken too and filled again, which leaves no narrow implant island beside it
array set removed {}
set freed 0
set taken 0
proc take_place {id x width flavour} {
    set left {}
    set right {}
    set clear [expr {$flavour ne $::run_flavour($id)}]
    foreach item $::run_items($id) {
        lassign $item low high inst
        if {$high <= $x} {
            lappend left $item
            continue
        }
        if {$low >= $x + $width && !$clear} {
            lappend right $item
            continue
        }
        if {$inst ne ""} {
            incr ::removed([[$inst getMaster] getName])
            incr ::freed [expr {$high - $low}]
            odb::dbInst_destroy $inst
        }
        if {$low < $x} {
            lappend left [list $low $x ""]
        }
        if {$high > $x + $width} {
            lappend right [list [expr {max($low, $x + $width)}] $high ""]
        }
    }
    set ::run_items($id) $left
    set new [incr ::run_count]
    set ::run_items($new) $right
    set ::run_y($new) $::run_y($id)
    set ::run_flavour($new) $flavour
    lappend ::row_runs($::run_y($id)) $new
}

proc add_cell {name master target_x target_y} {
    lassign [find_place $master $target_x $target_y] id x y orient
    take_place $id $x [$master getWidth] [expr {[string match *_SL [$master getName]] ? "SL" : "L"}]
    incr ::taken [$master getWidth]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}

# clusters: a tie cell at the centre, then the spares around it, every input on the tie's net
set spares {}
foreach {region pattern strip count} $regions {
    if {![dict exists $region_points $region]} {
        error "spares: no instance matches region $region"
    }
    set serial {}
    set index 0
    foreach centre [cluster_centres [dict get $region_points $region] $count] {
        lassign $centre target_x target_y
        set tie_name spare_${region}_tie_$index
        set tie [add_cell $tie_name $tie_master $target_x $target_y]

        # a net may not share its cell's name, which netlist readers take as a clash
        set net [odb::dbNet_create $block spare_${region}_low_$index]
        [$tie findITerm L] connect $net
        lappend spares [list $tie_name $tie $region tie]
        foreach {kind master_name per_cluster} $spare_kinds {
            set master [[ord::get_db] findMaster $master_name]
            for {set copy 0} {$copy < $per_cluster} {incr copy} {
                dict incr serial $kind
                set name spare_${region}_${kind}_[expr {[dict get $serial $kind] - 1}]
                set inst [add_cell $name $master $target_x $target_y]
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                        $iterm connect $net
                    }
                }
                lappend spares [list $name $inst $region $kind]
            }
        }
        incr index
    }
}

# later repair steps take out cells without loads unless they are dont_touch, which must wait
# until the pins are joined
foreach spare $spares {
    set inst [lindex $spare 1]
    $inst setDoNotTouch 1
    if {[lindex $spare 3] eq "tie"} {
        [[$inst findITerm L] getNet] setDoNotTouch 1
    }
}

# the leftovers beside the spares are filled again. Every other site is filled already, so
# the new fill must take exactly the freed sites that no spare took
filler_placement -prefix FILLER_ECO_ $filler_masters
set refilled 0
set refill_count 0
foreach inst [$block getInsts] {
    if {[string match FILLER_ECO_* [$inst getName]]} {
        incr refilled [[$inst getMaster] getWidth]
        incr refill_count
    }
}
if {$refilled != $freed - $taken} {
    error "spares: refill covers [expr {$refilled / $site_width}] sites, but [expr {($freed - $taken) / $site_width}] were left over"
}
global_connect

# legality of each new cell
set blockage_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# rows keep four rows (1.08 um) from every macro
set halo [expr {4 * $row_height}]
set core [$block getCoreArea]
set faults 0
foreach spare $spares {
    lassign $spare name inst
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] low_x low_y high_x high_y
    set problems {}
    if {$low_x < [$core xMin] || $high_x > [$core xMax] || $low_y < [$core yMin] || $high_y > [$core yMax]} {
        lappend problems "outside the core"
    }
    set on_row 0
    if {[dict exists $row_pieces $low_y]} {
        foreach piece [dict get $row_pieces $low_y] {
            lassign $piece row_low row_high
            if {$low_x >= $row_low && $high_x <= $row_high && ($low_x - $row_low) % $site_width == 0} {
                set on_row 1
            }
        }
    }
    if {!$on_row} {
        lappend problems "off the rows' sites"
    } elseif {[$inst getOrient] ne [dict get $row_orients $low_y]} {
        lappend problems "orientation [$inst getOrient] in a row of [dict get $row_orients $low_y]"
    }
    foreach other [concat $blockage_boxes [lmap macro $macro_boxes {
            lassign $macro a b c d
            list [expr {$a - $halo}] [expr {$b - $halo}] [expr {$c + $halo}] [expr {$d + $halo}]
        }]] {
        lassign $other a b c d
        if {$low_x < $c && $high_x > $a && $low_y < $d && $high_y > $b} {
            lappend problems "over a blockage or a macro halo"
            break
        }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend problems "supply pin [[$iterm getMTerm] getName] unconnected"
        }
    }
    if {[llength $problems]} {
        puts "spares: $name [join $problems {, }]"
        incr faults
    }
}
check_placement -verbose
puts "spares: check_placement found no fault"
set beside [rail_cut_conflicts]
puts "spares: $beside scan flops beside the rails' V1 cuts"
if {$faults || $beside} {
    error "spares: $faults misplaced cells, $beside scan flops beside the rails' V1 cuts"
}

# every instance of the start but the fill keeps its master, place, orientation and status
set changed 0
set spare_names {}
foreach spare $spares {
    dict set spare_names [lindex $spare 0] 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[dict exists $start_state $name]} {
        lassign [$inst getLocation] x y
        if {[dict get $start_state $name] ne [list $master_name $x $y [$inst getOrient] [$inst getPlacementStatus]]} {
            puts "spares: $name changed from [dict get $start_state $name]"
            incr changed
        }
        dict unset start_state $name
    } elseif {![dict exists $spare_names $name] && ![dict exists $fill_master_names $master_name]} {
        puts "spares: $name is new but neither a spare nor fill"
        incr changed
    }
}
foreach name [dict keys $start_state] {
    puts "spares: $name was removed"
    incr changed
}
if {$changed} {
    error "spares: $changed instances of the start changed"
}

route_changes spares
write_db $::env(ECO_OUT)

# table of the spares, then counts by region and kind
set report [open $::env(ECO_REPORT) w]
puts $report "name\tmaster\tx_um\ty_um\tregion"
set counts {}
foreach spare $spares {
    lassign $spare name inst region kind
    lassign [$inst getLocation] x y
    puts $report [format "%s\t%s\t%.3f\t%.3f\t%s" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $region]
    dict incr counts $region,$kind
    dict incr counts total,$kind
}
close $report

set kinds [concat [lmap {kind master_name per_cluster} $spare_kinds { set kind }] tie]
puts [format "%-10s %s %6s" region [join [lmap kind $kinds { format %6s $kind }] ""] all]
foreach region [concat [lmap {region pattern strip count} $regions { set region }] total] {
    set row_total 0
    set cells {}
    foreach kind $kinds {
        set value [expr {[dict exists $counts $region,$kind] ? [dict get $counts $region,$kind] : 0}]
        incr row_total $value
        lappend cells [format %6d $value]
    }
    puts [format "%-10s %s %6d" $region [join $cells ""] $row_total]
}
set removed_count {fillers 0 decaps 0}
set removed_area {fillers 0.0 decaps 0.0}
foreach master_name [lsort [array names removed]] {
    set master [[ord::get_db] findMaster $master_name]
    set group [expr {[string match DECAP* $master_name] ? "decaps" : "fillers"}]
    dict incr removed_count $group $removed($master_name)
    dict set removed_area $group [expr {[dict get $removed_area $group] \
        + $removed($master_name) * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    puts "spares: removed $removed($master_name) $master_name"
}
foreach group {fillers decaps} {
    puts [format "spares: %d %s removed, %.2f um2" [dict get $removed_count $group] $group [dict get $removed_area $group]]
}
puts [format "spares: %d spare and tie cells in %d sites, %d fill cells put back in the %d sites left over" \
    [llength $spares] [expr {$taken / $site_width}] $refill_count [expr {$refilled / $site_width}]]
