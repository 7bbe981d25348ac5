source flow/setup.tcl

read_db $build_dir/3_place.odb
design_settings
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set chain_count 16
set column_width 5.0
set lockup_master DLLx1_ASAP7_75t_L

# clock domain of a flop, traced from its clock net through buffers and clock gates to a port
set clock_sources {}
proc clock_source {net} {
    set start $net
    if {[dict exists $::clock_sources $start]} {
        return [dict get $::clock_sources $start]
    }
    set source none
    set inversions 0
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            set source [expr {$inversions % 2 ? "inverted $port" : $port}]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
            if {$kind eq "INV"} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    dict set ::clock_sources $start $source
    return $source
}

# scan flops and their domains
set flops {}
set domains {}
set positions {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
        continue
    }
    if {![string match SDFH* $master]} {
        error "$master [$inst getName] is not a rising-edge scan flop"
    }
    set name [$inst getName]
    set domain [clock_source [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk hclk}} {
        error "clock of $name traces to $domain, not to clk or hclk"
    }
    set box [$inst getBBox]
    lappend flops $inst
    dict set domains $name $domain
    dict set positions $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {![llength $flops]} {
    error "no scan flops in $build_dir/3_place.odb"
}

# a chain starts and ends at the north, nearest the scan ports, because the func constraints
# give the scan ports 40% of the clk period. It runs down and up an even number of columns
proc loop_order {names} {
    if {![llength $names]} {
        return {}
    }
    set xs [lmap name $names { lindex [dict get $::positions $name] 0 }]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set columns [expr {max(2, 2 * round(($east - $west) / (2 * $::column_width)))}]
    set width [expr {max(1e-3, ($east - $west) / $columns)}]
    set keyed {}
    foreach name $names {
        lassign [dict get $::positions $name] x y
        lappend keyed [list $name [expr {min($columns - 1, int(($x - $west) / $width))}] $x $y]
    }

    # the last occupied column runs north, and each one before it the other way
    set occupied [lsort -integer -unique [lmap item $keyed { lindex $item 1 }]]
    set rank 0
    foreach column $occupied {
        dict set northward $column [expr {([llength $occupied] - 1 - $rank) % 2 == 0}]
        incr rank
    }
    set sorted {}
    foreach item $keyed {
        lassign $item name column x y
        lappend sorted [list $name $column [expr {[dict get $northward $column] ? $y : -$y}] $x]
    }
    set sorted [lsort -real -index 3 $sorted]
    set sorted [lsort -real -index 2 $sorted]
    set sorted [lsort -integer -index 1 $sorted]
    return [lmap item $sorted { lindex $item 0 }]
}

# stripes from east to west, clk flops before hclk flops, so that the hclk flops close the last
# chains and share a chain with the westmost clk flops
set main_flops {}
set fabric_flops {}
foreach inst $flops {
    set name [$inst getName]
    set x [lindex [dict get $positions $name] 0]
    if {[dict get $domains $name] eq "clk"} {
        lappend main_flops [list $name $x]
    } else {
        lappend fabric_flops [list $name $x]
    }
}
set order [lmap item [concat [lsort -real -decreasing -index 1 $main_flops] [lsort -real -decreasing -index 1 $fabric_flops]] {
    lindex $item 0
}]

# equal stripes, the longer ones first, each in a loop of its own per clock
set total [llength $order]
set chains {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
    set length [expr {$total / $chain_count + ($index < $total % $chain_count)}]
    set stripe [lrange $order $start [expr {$start + $length - 1}]]
    set main [lmap name $stripe { expr {[dict get $domains $name] eq "clk" ? $name : [continue]} }]
    set fabric [lmap name $stripe { expr {[dict get $domains $name] eq "hclk" ? $name : [continue]} }]
    lappend chains [concat [loop_order $main] [loop_order $fabric]]
    incr start $length
}

# a synchronizer's first stage must not drive scan_out, so it trades places with the nearest
# flop of the same domain up the chain
set moved 0
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set last [expr {[llength $chain] - 1}]
    set name [lindex $chain $last]
    if {![string match *first_stage* $name]} {
        continue
    }
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
        set candidate [lindex $chain $other]
        if {![string match *first_stage* $candidate] && [dict get $domains $candidate] eq [dict get $domains $name]} {
            break
        }
    }
    if {$other < 0} {
        error "chain $index has no flop to end on in place of $name"
    }
    lset chain $last $candidate
    lset chain $other $name
    lset chains $index $chain
    incr moved
}

# nets
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_link_[incr ::link_count]"]
        $iterm connect $net
    }
    return $net
}
set link_count 0

set tie [$block findInst scan_tie_low]
set tie_net [$block findNet scan_tie_low]
if {$tie eq "NULL" || $tie_net eq "NULL"} {
    error "scan_tie_low is missing from $build_dir/3_place.odb"
}
$tie_net setDoNotTouch 0
$tie setDoNotTouch 0

# stitching, with a lockup latch on the clock of the flop before each change of domain
set lockup_cell [$db findMaster $lockup_master]
set lockups {}
set stitched {}
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $net
    }
    set previous ""
    set elements {}
    foreach name [lindex $chains $index] {
        set flop [$block findInst $name]
        if {$previous ne "" && [dict get $domains $previous] ne [dict get $domains $name]} {
            set before [$block findInst $previous]
            set latch [odb::dbInst_create $block $lockup_cell "scan_lockup_[llength $lockups]"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$before findITerm CLK] getNet]
            lassign [$before getLocation] x y
            $latch setOrient [$before getOrient]
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            lappend lockups [$latch getName]
            lappend elements [$latch getName]
            set net [output_net $latch Q]
        }
        set scan_in [$flop findITerm SI]
        $scan_in disconnect
        $scan_in connect $net
        set net [output_net $flop QN]
        set previous $name
        lappend elements $name
    }
    lappend stitched $elements

    # scan_out: the tie cell behind its port buffer gives way to the last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    set load $port
    set port_net [$port getNet]
    while {1} {
        set driver ""
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan_out\[$index\] has no driver"
        }
        set master [[$driver getMaster] getName]
        if {[string match TIELO* $master]} {
            break
        }
        set pins [expr {[llength [$port_net getITerms]] + [llength [$port_net getBTerms]]}]
        if {![string match BUF* $master] || $pins != 2} {
            error "scan_out\[$index\] is driven by $master [$driver getName], not by a tie behind port buffers"
        }
        set load [$driver findITerm A]
        set port_net [$load getNet]
    }
    if {[llength [$port_net getITerms]] + [llength [$port_net getBTerms]] != 2} {
        error "the tie of scan_out\[$index\] drives other loads"
    }
    $load disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $port_net
    $load connect $net
}

# the shared tie must now drive nothing
if {[llength [$tie_net getITerms]] != 1} {
    error "scan_tie_low still drives [expr {[llength [$tie_net getITerms]] - 1}] pins"
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# scan_en tree, long chain links and the new latches
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# the chains as the netlist now holds them, traced back from scan_out
proc chain_driver {net} {
    set inversions 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master kind]} {
            if {$kind eq "INV"} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list cell [$inst getName] $inversions]
    }
}


set clock_sources {}
set errors {}
set traced {}
set seen {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set elements {}
    while {1} {
        lassign [chain_driver $net] kind name inversions
        if {$inversions % 2} {
            lappend errors "chain $index has an odd number of inverters after $name"
        }
        if {$kind eq "port"} {
            if {$name ne "scan_in\[$index\]"} {
                lappend errors "chain $index starts at $name"
            }
            break
        }
        if {$kind ne "cell"} {
            lappend errors "chain $index is cut after [llength $elements] elements from scan_out"
            break
        }
        if {[dict exists $seen $name]} {
            lappend errors "$name is on chains [dict get $seen $name] and $index"
            break
        }
        dict set seen $name $index
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set net [[$inst findITerm SI] getNet]
        } elseif {[string match DLL* $master]} {
            set net [[$inst findITerm D] getNet]
        } else {
            lappend errors "chain $index passes through $master $name"
            break
        }
        set elements [linsert $elements 0 $name]
    }
    if {$elements ne [lindex $stitched $index]} {
        lappend errors "chain $index differs from the stitching plan"
    }
    lappend traced $elements
}

# rules, on the traced chains and freshly traced clocks
set lengths {}
set rows {}
for {set index 0} {$index < $chain_count} {incr index} {
    set elements [lindex $traced $index]
    set length 0
    set previous ""
    set previous_domain ""
    set previous_lockup 0
    set fabric_seen 0
    foreach name $elements {
        set inst [$block findInst $name]
        set domain [clock_source [[$inst findITerm CLK] getNet]]
        set lockup [string match DLL* [[$inst getMaster] getName]]
        lappend rows [list $index $name $domain [expr {$lockup ? "lockup" : "flop"}]]
        if {$lockup} {
            if {$previous eq "" || $previous_domain ne $domain || $previous_lockup} {
                lappend errors "lockup latch $name is not on the clock of the flop before it"
            }
        } else {
            incr length
            if {$previous ne "" && !$previous_lockup && $previous_domain ne $domain} {
                lappend errors "chain $index passes from $previous to $name without a lockup latch"
            }
            if {$previous_lockup && $previous_domain eq $domain} {
                lappend errors "chain $index has a lockup latch before $name within one domain"
            }
            if {$domain eq "hclk"} {
                set fabric_seen 1
            } elseif {$fabric_seen} {
                lappend errors "chain $index has clk flop $name after hclk flops"
            }
        }
        set previous $name
        set previous_domain $domain
        set previous_lockup $lockup
    }
    if {[string match *first_stage* $previous]} {
        lappend errors "chain $index ends on the synchronizer stage $previous"
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 0.1 * $longest} {
    lappend errors "chain lengths $shortest to $longest differ by more than 10%"
}
set missing 0
foreach inst $flops {
    if {![dict exists $seen [$inst getName]]} {
        incr missing
    }
}
if {$missing} {
    lappend errors "$missing scan flops are on no chain"
}

# scan_en tree: every scan enable reached through buffers and pairs of inverters
set tree_cells 0
set tree_depth 0
set widest 0
set reached 0
set level [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $level]} {
    incr tree_depth
    set next {}
    foreach entry $level {
        lassign $entry net inverted
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr fanout
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV)} $master kind]} {
                incr tree_cells
                lappend next [list [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind eq "INV")}]]
            } elseif {$pin eq "SE" && !$inverted && ([string match SDFH* $master] || [string match ICG* $master])} {
                incr reached
            } else {
                lappend errors "scan_en reaches $pin of $master [$inst getName][expr {$inverted ? " inverted" : ""}]"
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    set level $next
}
set enables 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        incr enables
    }
}
if {$reached != $enables} {
    lappend errors "scan_en reaches $reached of $enables scan and clock gate enables through buffers"
}

# links from scan_in through each element to scan_out, as placed
proc port_point {name} {
    set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [$box xMin] [$box yMin]]
}
set wire 0.0
for {set index 0} {$index < $chain_count} {incr index} {
    set points [list [port_point "scan_in\[$index\]"]]
    foreach name [lindex $traced $index] {
        lappend points [[$block findInst $name] getLocation]
    }
    lappend points [port_point "scan_out\[$index\]"]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set wire [expr {$wire + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
}

set fabric [llength $fabric_flops]
puts "scan: $chain_count chains, [llength $flops] flops ([expr {[llength $flops] - $fabric}] clk, $fabric hclk), lengths $shortest to $longest"
puts "scan: [llength $lockups] lockup latches ($lockup_master) [join $lockups {, }], $moved chain ends moved off a synchronizer's first stage"
puts "scan: scan_en tree of $tree_cells buffers and inverters, $tree_depth levels, fanout at most $widest, $reached enables"
puts "scan: [format %.0f $wire] um of chain links by Manhattan distance"
if {[llength $errors]} {
    foreach line [lrange $errors 0 19] {
        puts "scan error: $line"
    }
    error "[llength $errors] scan rules broken"
}

# listing: chain, element from scan_in to scan_out, clock domain, kind
set listing [open $build_dir/scan_chains.txt w]
foreach row $rows {
    puts $listing [join $row " "]
}
close $listing

write_db $build_dir/4_scan.odb
write_def $build_dir/4_scan.def
