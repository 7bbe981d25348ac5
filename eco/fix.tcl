source flow/setup.tcl

read_db $::env(ECO_IN)
set ::clock_tree_built 1
design_settings
set block [ord::get_db_block]
set db [ord::get_db]
source flow/rail_cuts.tcl
source eco/free_sites.tcl
source eco/route_changes.tcl
global_route -start_incremental

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "fix: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "fix: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "fix: [$inst getName] drives no net"
}

# logic pins that a net reaches through buffers, hold buffers and inverters, with the
# polarity of each. Scan inputs are left out, since scan_en holds them off in function
proc logic_loads {net {polarity 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getMTerm] eq "NULL"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {SI SE}} {
            continue
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
            lappend found {*}[logic_loads [output_net $inst] [expr {$polarity ^ [string match INV* $master]}]]
        } else {
            lappend found [list $iterm $polarity]
        }
    }
    return $found
}

proc loads_by_inst {net} {
    set by_inst {}
    foreach load [logic_loads $net] {
        lassign $load iterm polarity
        dict lappend by_inst [[$iterm getInst] getName] [list [[$iterm getMTerm] getName] $polarity]
    }
    return $by_inst
}

proc register_output {name} {
    output_net [find_inst $name]
}

set new_cells {}
proc new_cell {master name} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "fix: could not make $name"
    }
    lappend ::new_cells $cell
    return $cell
}

set new_nets {}
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
    return $net
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# registers of the released netlist that the fix joins
set reset_sync [find_inst {u_reset_sync.u_sync.q$_DFF_P_}]
set fabric_seen [find_inst {u_fabric_reset_seen.q$_DFF_P_}]
set main_seen_first [find_inst {u_main_reset_seen.first_stage$_DFF_P_}]
set main_seen [find_inst {u_main_reset_seen.q$_DFF_P_}]
set main_reset [output_net $reset_sync]
set fabric_reset_seen_low [output_net $fabric_seen]
set main_reset_seen_low [output_net $main_seen]

# the released netlist forms the crossings' clear (main_reset | fabric_reset_seen) once, as the
# gate that both reset synchronizers reach. Its output, the open state, feeds the arrival gates
# of the CTRL and snapshot request crossings and the drop of the main copy of CTRL, which keeps
# the old clear. The snapshot return's send takes fabric_reset_seen on two other gates
set fabric_loads [loads_by_inst $fabric_reset_seen_low]
set reset_loads [loads_by_inst $main_reset]
set open_gates [lmap name [dict keys $fabric_loads] { expr {[dict exists $reset_loads $name] ? $name : [continue]} }]
if {[llength $open_gates] != 1} {
    error "fix: [llength $open_gates] gates take both reset synchronizers ($open_gates), expected one"
}
set open_gate [find_inst [lindex $open_gates 0]]
set crossings_open [output_net $open_gate]

# the one gate that a crossing's request_seen and request_handled both reach, which also takes
# the open state. The fix gates its request_seen input, the early one, so that the reset's long
# path to the gate keeps its length
proc arrival_pin {crossing open} {
    set seen [loads_by_inst [register_output "$crossing.u_request_sync.q\$_DFF_P_"]]
    set handled [loads_by_inst [register_output "$crossing.request_handled\$_DFF_P_"]]
    set gates [lmap name [dict keys $seen] { expr {[dict exists $handled $name] ? $name : [continue]} }]
    if {[llength $gates] != 1} {
        error "fix: $crossing has [llength $gates] arrival gates ($gates), expected one"
    }
    set gate [find_inst [lindex $gates 0]]
    set takes_open 0
    foreach iterm [$gate getITerms] {
        if {[$iterm getNet] eq $open} {
            set takes_open 1
        }
    }
    if {!$takes_open || [llength [dict get $seen [lindex $gates 0]]] != 1} {
        error "fix: $crossing's arrival gate [$gate getName] is not the expected AND of request_seen, request_handled and the open state"
    }
    return [list $gate {*}[lindex [dict get $seen [lindex $gates 0]] 0]]
}
lassign [arrival_pin u_ctrl_crossing $crossings_open] ctrl_gate ctrl_pin ctrl_polarity
lassign [arrival_pin u_snapshot_request $crossings_open] snapshot_gate snapshot_pin snapshot_polarity

set pending_loads [loads_by_inst [register_output {u_conflict_counters.snapshot_pending$_SDFFE_PP0P_}]]
set send_pins {}
dict for {name pins} $fabric_loads {
    if {$name eq [$open_gate getName]} {
        continue
    }
    if {![dict exists $pending_loads $name]} {
        error "fix: fabric_reset_seen reaches $name outside the snapshot return's send"
    }
    foreach pin $pins {
        lappend send_pins [list [find_inst $name] {*}$pin]
    }
}
if {[llength $send_pins] != 2} {
    error "fix: the snapshot return's send takes fabric_reset_seen on [llength $send_pins] pins, expected two"
}
puts "fix: open state [$crossings_open getName] from [$open_gate getName], arrival pins [$ctrl_gate getName]/$ctrl_pin and\
    [$snapshot_gate getName]/$snapshot_pin, send pins [join [lmap item $send_pins { string cat [[lindex $item 0] getName] / [lindex $item 1] }]]"

# places in sites of fill beside the crossings' logic in the west strip: a gate that joins
# placed cells goes next to them, wide nets (the main reset) aside, and the rest to the middle
set sum_x 0
set sum_y 0
set anchors [list $open_gate $ctrl_gate $snapshot_gate $main_seen_first $main_seen {*}[lmap item $send_pins { lindex $item 0 }]]
foreach inst $anchors {
    set box [$inst getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
}
set anchor [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]

# the copy of a buffered net nearest a point, in the root's polarity, so that a new load of a
# wide net such as the main reset adds no long wire
proc local_copy {root x y} {
    set best $root
    set best_distance ""
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net polarity
        set queue [lrange $queue 1 end]
        set driver [$net getFirstOutput]
        if {!$polarity && $driver ne "NULL"} {
            set box [[$driver getInst] getBBox]
            set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} $master]} {
                lappend queue [list [output_net $inst] [expr {$polarity ^ [string match INV* $master]}]]
            }
        }
    }
    return $best
}

# new registers and gates, named as synthesis names the 1.1 rtl's
set clock_net [pin_net $reset_sync CLK]
set closed [new_cell DFFHQNx1_ASAP7_75t_L {crossing_closed$_SDFFE_PP1P_}]
set echo_first [new_cell DFFHQNx1_ASAP7_75t_L {u_closed_echo.first_stage$_DFF_P_}]
set echo [new_cell DFFHQNx1_ASAP7_75t_L {u_closed_echo.q$_DFF_P_}]
set echo_previous [new_cell DFFHQNx1_ASAP7_75t_L {echo_previous$_DFF_P_}]
foreach register [list $closed $echo_first $echo $echo_previous] {
    [$register findITerm CLK] connect $clock_net
}

set closed_low [new_net eco_crossing_closed_low]
set closed_high [new_net eco_crossing_closed]
set echo_first_low [new_net eco_echo_first_low]
set echo_low [new_net eco_echo_low]
set echo_previous_low [new_net eco_echo_previous_low]
[$closed findITerm QN] connect $closed_low
[$echo_first findITerm QN] connect $echo_first_low
[$echo findITerm QN] connect $echo_low
[$echo_previous findITerm QN] connect $echo_previous_low

proc gate {master name inputs output} {
    set cell [new_cell $master $name]
    foreach {pin net} $inputs {
        [$cell findITerm $pin] connect $net
    }
    [$cell findITerm Y] connect $output
    return $cell
}

# crossing_closed: set by either reset, cleared two clk edges after the echo of the fabric's view
set closed_next [new_net eco_crossing_closed_next]
set echo_open [new_net eco_echo_open]
set fabric_reset_seen_high [new_net eco_fabric_reset_seen]
set either_reset [new_net eco_either_reset]
gate INVx1_ASAP7_75t_L eco_closed_inverter [list A $closed_low] $closed_high
gate OR2x2_ASAP7_75t_L eco_echo_open_gate [list A $echo_low B $echo_previous_low] $echo_open
gate INVx1_ASAP7_75t_L eco_fabric_reset_inverter [list A $fabric_reset_seen_low] $fabric_reset_seen_high
gate OR2x2_ASAP7_75t_L eco_either_reset_gate [list A [local_copy $main_reset {*}$anchor] B $fabric_reset_seen_high] $either_reset
gate AO21x1_ASAP7_75t_L eco_closed_next_gate [list A1 $closed_high A2 $echo_open B $either_reset] $closed_next
[$closed findITerm D] connect $closed_next

# the echo synchronizer and its delayed copy
set main_reset_seen_high [new_net eco_main_reset_seen]
set echo_first_high [new_net eco_echo_first]
set echo_high [new_net eco_echo]
gate INVx1_ASAP7_75t_L eco_echo_source [list A $main_reset_seen_low] $main_reset_seen_high
gate INVx1_ASAP7_75t_L eco_echo_stage [list A $echo_first_low] $echo_first_high
gate INVx1_ASAP7_75t_L eco_echo_delay [list A $echo_low] $echo_high
[$echo_first findITerm D] connect $main_reset_seen_high
[$echo findITerm D] connect $echo_first_high
[$echo_previous findITerm D] connect $echo_high

# the fabric now sees the closure instead of the main reset, and sees it closed during its own reset
set hresetn_net [[$block findBTerm hresetn] getNet]
set fabric_view [new_net eco_fabric_view]
gate NAND2x1_ASAP7_75t_L eco_fabric_view_gate [list A $closed_low B [local_copy $hresetn_net {*}$anchor]] $fabric_view
move_pin $main_seen_first D $fabric_view

# a request seen while the crossings are closed does not arrive, and the snapshot return sends
# only while they are open. A net that lets the transfer go is ANDed with the open state, and
# one that holds it off is ORed with the closure
foreach item [list [list $ctrl_gate $ctrl_pin [expr {!$ctrl_polarity}]] [list $snapshot_gate $snapshot_pin [expr {!$snapshot_polarity}]]] {
    lappend send_pins $item
}
foreach item $send_pins {
    lassign $item cell pin polarity
    set old [pin_net $cell $pin]
    set name eco_[string tolower [string map {$ _ . _ \\ {}} [$cell getName]]]_$pin
    set net [new_net ${name}_net]
    if {$polarity} {
        gate OR2x2_ASAP7_75t_L $name [list A $old B $closed_high] $net
    } else {
        gate AND2x2_ASAP7_75t_L $name [list A $old B $closed_low] $net
    }
    move_pin $cell $pin $net
}

proc neighbour_centre {cell} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 20} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $cell || [$other_inst getPlacementStatus] eq "NONE"} {
                continue
            }
            set box [$other_inst getBBox]
            incr sum_x [$box xMin]
            incr sum_y [$box yMin]
            incr count
        }
    }
    if {!$count} {
        return $::anchor
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach cell $new_cells {
    place_in_fill $cell {*}[neighbour_centre $cell]
}

# each new register takes the clk leaf of the nearest clk register
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || $inst in $new_cells} {
        continue
    }
    if {[string match clknet_leaf_*_clk [[$clock_pin getNet] getName]]} {
        set box [$inst getBBox]
        lappend leaves [list [$box xMin] [$box yMin] [$clock_pin getNet]]
    }
}
foreach register [list $closed $echo_first $echo $echo_previous] {
    set box [$register getBBox]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf x y net
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$register findITerm CLK] disconnect
    [$register findITerm CLK] connect $best
    puts "fix: [$register getName] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] um on [$best getName]"
}
puts "fix: [llength $new_cells] cells added, $fill_removed fillers and decaps removed"

filler_placement $filler_masters
global_connect
route_changes fix
write_db $::env(ECO_OUT)
