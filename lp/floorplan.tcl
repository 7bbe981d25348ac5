# release 1.2's floorplan: that of the 1.05 GHz part by flow/floorplan.tcl, then the macro clock gates.
# Each of the 40 macros has a clock gate of its own in its SRAM wrapper (rtl/oc_sram_64x256.sv), which
# takes the place of the macro's last clock buffer. The gates are found by what they drive and get the
# largest SLVT gate, ICGx8DC. The wrapper's ICGx1 would take 120 to 185 ps at SS with a slew above the
# macros' 227 ps limit (doc/design_review.rst DR-29), and an ICGx4 took 62 ps on average from its
# clock pin to the macro's, 80 ps up an outer-row channel, against 41 and 54 ps for the ICGx8DC. The
# tree builder balances every register to the macros behind their gates, so this delay sets the
# insertion of the whole tree (run 25). Each gate stands in the first free row place at its macro's
# clock pin. Every clock pin lies in its pin channel, which has no rows, so
# the gate stands at the channel's mouth, at the clock pin's side: beside the pin for a macro of the
# inner row or of the scale banks, and up to 50 um below it for an element macro of the outer row.
# The gates are placed before the cells and stay where they are (FIRM). Gate and clock pin net are
# held as they are, since the tree builder otherwise put a BUFx24 behind each outer-row gate (a stage
# more than the other macros) and sizes gates by their load
source flow/floorplan.tcl

set gate_master_name ICGx8DC_ASAP7_75t_SL
set gate_master [$db findMaster $gate_master_name]
if {$gate_master eq "NULL"} {
    error "macro gates: no master $gate_master_name"
}
set core [$block getCoreArea]

# the pin channels are the placement blockages of the floorplan
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $channels]} {
    error "macro gates: the floorplan has no pin channels"
}

# the place a gate aims at: the mouth of the channel beside the clock pin (which lies on the
# macro's edge, within a micron of the channel), on the edge that faces the center band, at the pin's x
proc gate_target {pin_x pin_y} {
    foreach channel $::channels {
        lassign $channel x0 y0 x1 y1
        if {$pin_x < $x0 - $::dbu || $pin_x > $x1 + $::dbu || $pin_y < $y0 || $pin_y > $y1} {
            continue
        }
        set mouths {}
        if {$y0 > [$::core yMin]} {
            lappend mouths $y0
        }
        if {$y1 < [$::core yMax]} {
            lappend mouths $y1
        }
        if {![llength $mouths]} {
            error "macro gates: the channel $channel has no mouth"
        }
        set best [lindex $mouths 0]
        foreach mouth $mouths {
            if {abs($mouth - $pin_y) < abs($best - $pin_y)} {
                set best $mouth
            }
        }
        return [list $pin_x $best]
    }
    error "macro gates: a clock pin at ($pin_x, $pin_y) lies in no pin channel"
}

# the cells placed so far (taps, end caps), as spans of x on each row's y
set taken {}
proc take {y x0 x1} {
    dict lappend ::taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    take [$box yMin] [$box xMin] [$box xMax]
}
proc free {y x0 x1} {
    if {![dict exists $::taken $y]} {
        return 1
    }
    foreach span [dict get $::taken $y] {
        lassign $span s0 s1
        if {$x0 < $s1 && $s0 < $x1} {
            return 0
        }
    }
    return 1
}

# the free place on a row nearest to the target, by sites along the row and rows by distance
proc gate_place {target width height} {
    lassign $target tx ty
    set best {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set y [$box yMin]
        set dy [expr {abs($y + $height / 2.0 - $ty)}]
        if {[llength $best] && $dy >= [lindex $best 0]} {
            continue
        }
        set sites [expr {([$box xMax] - [$box xMin] - $width) / $site_width}]
        if {$sites < 0} {
            continue
        }
        set aim [expr {round(($tx - $width / 2.0 - [$box xMin]) / double($site_width))}]
        set aim [expr {max(0, min($sites, $aim))}]
        for {set step 0} {$step <= $sites} {incr step} {
            set found {}
            foreach site [list [expr {$aim - $step}] [expr {$aim + $step}]] {
                if {$site < 0 || $site > $sites} {
                    continue
                }
                set x [expr {[$box xMin] + $site * $site_width}]
                if {[free $y $x [expr {$x + $width}]]} {
                    set found $x
                    break
                }
            }
            if {$found ne ""} {
                set cost [expr {$dy + abs($found + $width / 2.0 - $tx)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $found $y [$row getOrient]]
                }
                break
            }
        }
    }
    if {![llength $best]} {
        error "macro gates: no free row place near $target"
    }
    return [lrange $best 1 end]
}

set gates 0
set report [open $build_dir/macro_gates.tsv w]
puts $report "macro\tgate\tcell\tx_um\ty_um\tpin_x_um\tpin_y_um\tdistance_um"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
foreach macro [lsort -dictionary $macros] {
    set inst [$block findInst $macro]
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        error "macro gates: the clock pin of $macro is not connected"
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver $iterm
        }
    }
    if {[llength $driver] != 1 || ![string match ICG* [[[[lindex $driver 0] getInst] getMaster] getName]]} {
        error "macro gates: the clock of $macro comes from no clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
        error "macro gates: the gate of $macro drives [expr {[llength [$net getITerms]] - 1}] pins"
    }
    set gate [[lindex $driver 0] getInst]
    if {![$gate swapMaster $gate_master]} {
        error "macro gates: [$gate getName] does not take $gate_master_name"
    }
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [$gate_master getWidth]
    lassign [gate_place [gate_target $pin_x $pin_y] $width [$gate_master getHeight]] x y orientation
    $gate setOrient $orientation
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    $gate setDoNotTouch 1
    $net setDoNotTouch 1
    take $y $x [expr {$x + $width}]
    set distance [expr {(abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    puts $report [join [list $macro [$gate getName] $gate_master_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] [format %.1f $distance]] \t]
    incr gates
}
close $report
if {$gates != 40} {
    error "macro gates: $gates gates for 40 macros"
}
puts "floorplan: $gates macro clock gates of $gate_master_name placed at their channel mouths ($build_dir/macro_gates.tsv)"

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
