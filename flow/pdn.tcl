source flow/setup.tcl

read_db $build_dir/1_floorplan.odb
design_settings
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: m1 rails joined to the m9 straps by via stacks, m9 gives the block pins.
# The m9 pitch holds the rail drop to its share of the budget (flow/README.rst derives it).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
# A strap across a macro edge that faces rows has rail via stacks beside the macro, where the
# macro grid's m8 straps run out to meet it, and the two sets of cuts collide. The offset is
# chosen so that every such edge (the strips' sides of the slices, the sides of the scale
# bank cluster) lies as far as can be from the straps.
set block [ord::get_db_block]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set row_height [expr {[[[$db findMaster $tap_master] getSite] getHeight] / double($dbu)}]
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
    lappend edges $low $high
}
set m9_width 1.6
set m9_pitch 10.8
set needed [expr {$m9_width / 2 + 4 * $row_height + 0.5}]
set m9_offset ""
set best -1
for {set step 0} {$step < 200} {incr step} {
    set offset [expr {$step * $m9_pitch / 200}]
    set nearest 1e30
    foreach edge $edges {
        set phase [expr {fmod($edge - $core_x0 - $offset, $m9_pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $m9_pitch}]
        }
        set nearest [expr {min($nearest, $phase, $m9_pitch - $phase)}]
    }
    if {$nearest > $best} {
        set best $nearest
        set m9_offset [expr {round($offset * 1000) / 1000.0}]
    }
}
if {$best < $needed} {
    error "no m9 offset keeps the straps [format %.2f $needed] um from the macro edges, best [format %.2f $best] um"
}
puts "pdn: m9 straps at offset $m9_offset um, [format %.2f $best] um from the nearest macro edge that faces rows"
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -starts_with GROUND

# a pair of straps at the west side of the core, where the first regular straps lie 10 and
# 16 um in, because the west strip's rails ran out that far past them and its port registers
# and hold buffers dropped 58 mV there (sign-off of run 10)
set least_gap 1.0
set west_pair [expr {0.3 + $m9_width / 2}]
if {$m9_offset - $west_pair < 2 * $m9_width + 2 * $least_gap} {
    error "no room for the west pair of m9 straps before the first regular strap at $m9_offset um"
}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $least_gap -pitch $m9_pitch \
    -offset $west_pair -number_of_straps 1 -starts_with GROUND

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

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
