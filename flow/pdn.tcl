source flow/setup.tcl

read_db $build_dir/1_floorplan.odb
design_settings
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: m1 rails joined to the m9 straps by via stacks, m9 gives the block pins. The
# straps stand in pairs of one VSS and one VDD strap, so that both rails of a row reach a
# stack at the same places (flow/README.rst derives the pitch).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# A strap near a macro edge that faces rows has rail via stacks beside the macro, where the
# macro grid's m8 straps run out to meet it, and the two sets of cuts collide (run 9). So no
# strap comes within 0.5 um of such an edge (the slices' outer sides and the sides of the
# scale bank cluster). The pairs nearest to it stand over the rows' halo, so that the rails
# that end at the macro run less than a pair's width past their last stack.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set edges {}
foreach master_name $macro_masters {
    set low 1e30
    set high -1e30
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set low [expr {min($low, [[$inst getBBox] xMin] / double($dbu))}]
            set high [expr {max($high, [[$inst getBBox] xMax] / double($dbu))}]
        }
    }
    lappend edges [list $low west] [list $high east]
}
set m9_width 1.6
set pair_gap 1.0
set pair_pitch 5.4
set pair_offset [expr {($m9_width + $pair_gap) / 2}]
set rows_clearance [expr {$m9_width / 2 + 0.5 + $pair_offset}]

# pdngen needs a pitch of at least two straps and two gaps within a run of pairs, and drops
# the first strap of a run whose gap to the last strap of the run before is under about
# 2.6 um. The pair on the macro's side of an edge keeps 2.8 um from the pair on its rows' side.
set least_pitch [expr {2 * ($m9_width + $pair_gap)}]
set macro_clearance [expr {2.8 + $m9_width + 2 * $pair_offset - $rows_clearance}]
set low [expr {$core_x0 + 0.3 + $m9_width / 2 + $pair_offset}]
set high [expr {$core_x1 - 0.3 - 2 * $m9_width - $pair_gap + $pair_offset}]
set runs {}
foreach edge [lsort -real -index 0 $edges] {
    lassign $edge x rows
    set before [expr {$rows eq "west" ? $rows_clearance : $macro_clearance}]
    set after [expr {$rows eq "west" ? $macro_clearance : $rows_clearance}]
    lappend runs [list $low [expr {$x - $before}]]
    set low [expr {$x + $after}]
}
lappend runs [list $low $high]
set pairs 0
set steps {}
foreach run $runs {
    lassign $run first last
    set count [expr {max(1, int(ceil(($last - $first) / $pair_pitch)))}]
    while {$count > 1 && ($last - $first) / $count < $least_pitch} {
        incr count -1
    }
    set step [expr {round(max($least_pitch, ($last - $first) / $count) * 1000) / 1000.0}]
    add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $pair_gap -pitch $step \
        -offset [expr {$first - $pair_offset - $core_x0}] -number_of_straps [expr {$count + 1}] -starts_with GROUND
    incr pairs [expr {$count + 1}]
    lappend steps $step
}
puts "pdn: $pairs pairs of m9 straps in [llength $runs] runs, pitches $steps um"

add_pdn_connect -grid core -layers {M1 M9} -cut_pitch 0.114 -max_columns 4

# centers of a macro's m4 supply stripes, from its bottom edge as placed
proc stripe_centers {master net flipped} {
    set height [expr {[$master getHeight] / double($::dbu)}]
    set centers {}
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            set center [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
            lappend centers [expr {$flipped ? $height - $center : $center}]
        }
    }
    lsort -real $centers
}

# macro grids: m8 straps over each macro, each centered on m4 stripes of its own net, so that
# every overlap is a whole stripe wide. The stripes of a flipped macro lie at another phase.
# Note that pdngen counts the offset of a strap to its center line.
set m8_width 0.4
set m8_pitch 2.304
foreach master_name $macro_masters {
    set master [$db findMaster $master_name]
    foreach {group orientations flipped} {upright {R0 MY} 0 flipped {MX R180} 1} {
        set power [stripe_centers $master VDD $flipped]
        set ground [stripe_centers $master VSS $flipped]
        set first [lindex $power 0]
        set second [lindex $ground 0]
        foreach center $ground {
            if {abs($center - $first - $m8_pitch / 2) < abs($second - $first - $m8_pitch / 2)} {
                set second $center
            }
        }
        define_pdn_grid -name ${master_name}_$group -voltage_domains CORE -macro \
            -cells $master_name -orient $orientations
        add_pdn_stripe -grid ${master_name}_$group -layer M8 -width $m8_width -pitch $m8_pitch \
            -offset $first -spacing [expr {$second - $first - $m8_width}] -starts_with POWER
        add_pdn_connect -grid ${master_name}_$group -layers {M4 M8} -cut_pitch 0.078 -max_columns 8
        add_pdn_connect -grid ${master_name}_$group -layers {M8 M9} -cut_pitch 0.114
    }
}

set failed_vias $build_dir/pdn_failed_vias.rpt
file delete $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias]} {
    error "pdngen left out vias, see $failed_vias"
}
set straps 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                incr straps
            }
        }
    }
}
if {$straps != 2 * $pairs} {
    error "pdngen laid $straps m9 straps for $pairs pairs"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
