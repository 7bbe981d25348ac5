source flow/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops first, so that the die is sized for them
source flow/scan_swap.tcl

# macros by master, banks and slices from the instance names
set element_master [$db findMaster fakeram7_64x256]
set scale_master [$db findMaster fakeram7_128x64]
set element_macros {}
set scale_macros {}
set macro_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$master eq $element_master} {
        if {![regexp {element_bank\D*(\d+)\D*slice\D*(\d+)} [$inst getName] -> bank slice]} {
            error "cannot read bank and slice from [$inst getName]"
        }
        dict set element_macros $bank $slice $inst
    } elseif {$master eq $scale_master} {
        if {![regexp {scale_bank\D*(\d+)\D*half\D*(\d+)} [$inst getName] -> bank half]} {
            error "cannot read bank and half from [$inst getName]"
        }
        dict set scale_macros $bank $half $inst
    } elseif {[$master isBlock]} {
        error "unexpected block [$inst getName] of [$master getName]"
    } else {
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
}
foreach bank {0 1 2 3 4 5 6 7} {
    foreach slice {0 1 2 3} {
        if {![dict exists $element_macros $bank $slice]} {
            error "element bank $bank slice $slice is missing"
        }
    }
}
foreach bank {0 1 2 3} {
    foreach half {0 1} {
        if {![dict exists $scale_macros $bank $half]} {
            error "scale bank $bank half $half is missing"
        }
    }
}
if {$macro_count != 40} {
    error "expected 40 macros, found $macro_count"
}

# die size
set row_site [[$db findMaster $tap_master] getSite]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set element_width [expr {[$element_master getWidth] / double($dbu)}]
set element_height [expr {[$element_master getHeight] / double($dbu)}]
set scale_width [expr {[$scale_master getWidth] / double($dbu)}]
set scale_height [expr {[$scale_master getHeight] / double($dbu)}]

set utilization 0.56
set channel 10.0
set strip 25.0
set center_band 130.0
set least_center_band 100.0
set core_margin [expr {8 * $row_height}]
set pair_width [expr {2 * $element_width + $channel}]

# the core holds the cells and macros at the utilization. Its width is at least that of the
# slices and strips, and its aspect ratio follows the nominal floorplan unless that is narrower.
set min_width [expr {4 * $pair_width + 2 * $strip}]
set aspect [expr {$min_width / (4 * $element_height + $center_band)}]
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {max($min_width, sqrt($core_needed * $aspect))}]
set core_height [expr {max(4 * $element_height + $least_center_band, $core_needed / $core_width)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]

# a pin-compatible part takes the die of the part that it replaces
if {[info exists ::env(DIE_WIDTH_UM)]} {
    set given_width $::env(DIE_WIDTH_UM)
    set given_height $::env(DIE_HEIGHT_UM)
    set sites [expr {round(($given_width - 2 * $core_margin) / $site_width)}]
    set rows [expr {round(($given_height - 2 * $core_margin) / $row_height)}]
    puts "die: given as $given_width x $given_height um"
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
if {$core_width / $core_height < 1.0 || $core_width / $core_height > 1.25} {
    error "core aspect ratio [format %.3f [expr {$core_width / $core_height}]] lies outside 1.0 to 1.25"
}

puts "die: cells [format %.1f $cell_area] um2 + macros [format %.1f $macro_area] um2 at [format %.0f [expr {$utilization * 100}]]% = [format %.1f $core_needed] um2 of core"
puts "die: slices and strips need [format %.2f $min_width] um of width, nominal aspect [format %.3f $aspect]"
puts "die: core $sites sites x $rows rows = [format %.3f $core_width] x [format %.3f $core_height] um,\
    aspect [format %.3f [expr {$core_width / $core_height}]],\
    utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%,\
    die [format %.3f $die_width] x [format %.3f $die_height] um"

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
design_settings

# positions of the m4 pins on their tracks
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_offset [expr {[lindex [$m4_grid getGridY] 0] / double($dbu)}]
set m4_pitch [expr {([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / double($dbu)}]

proc pin_center {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        }
    }
}

# a macro moves to the nearest place above or below y at which its pins lie on the m4 tracks
proc place_block {inst x y orientation direction} {
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / double($::dbu)}]
    set pin_y [pin_center $master]
    if {$orientation in {MX R180}} {
        set pin_y [expr {$height - $pin_y}]
    }
    set phase [expr {fmod($::m4_offset - $pin_y, $::m4_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $::m4_pitch}]
    }
    set steps [expr {($y - $phase) / $::m4_pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    set y [expr {round(($phase + $steps * $::m4_pitch) * $::dbu) / double($::dbu)}]
    set x [expr {round($x * $::dbu) / double($::dbu)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# element slices, west to east, abutting and centered between the strips
set slices_x0 [expr {round(($core_x0 + ($core_width - 4 * $pair_width) / 2) * $dbu) / double($dbu)}]

# the outer macros keep clear of the core's edge rails, whose via stacks would otherwise
# touch a macro that the track snapping leaves flush with the edge
set rail_clearance [expr {$row_height / 2}]

# the outer row's address end faces the inner row, and abutted, the wires into its topmost pins
# broke the spacing to the inner macro (20 router markers), so the two rows stand apart
set row_gap [expr {4 * $row_height}]

set band_height [expr {2 * $element_height + $row_gap + $rail_clearance}]
set north_y0 [expr {$core_y1 - $band_height}]
set south_y1 [expr {$core_y0 + $band_height}]
puts "floorplan: strips [format %.2f [expr {$slices_x0 - $core_x0}]] um,\
    center band [format %.2f [expr {$north_y0 - $south_y1}]] um"

# banks 0 to 3 in the north band and 4 to 7 in the south, the lower number nearer the center band
set bank_places {
    0 {north 1 west} 1 {north 1 east} 2 {north 0 west} 3 {north 0 east}
    4 {south 1 west} 5 {south 1 east} 6 {south 0 west} 7 {south 0 east}
}

# each column faces its pins to the slice channel and its address end to the center band.
# Unrotated, the pins lie on the west edge and the address at the top: R180 (S) and MY (FN)
# turn the pins east, R180 and MX (FS) turn the address end down.
set orientations {north,west R180 north,east MX south,west MY south,east R0}
set pin_faces {west east east west}

set expected {}
set channel_macros {}
dict for {bank place} $bank_places {
    lassign $place band inner column
    foreach slice {0 1 2 3} {
        set inst [dict get $element_macros $bank $slice]
        set x [expr {$slices_x0 + $slice * $pair_width}]
        if {$column eq "east"} {
            set x [expr {$x + $element_width + $channel}]
        }
        if {$band eq "north"} {
            set y [expr {$core_y1 - $rail_clearance - (1 + $inner) * $element_height - $inner * $row_gap}]
            place_block $inst $x $y [dict get $orientations $band,$column] down
            dict set expected $inst [list [dict get $pin_faces $column] south]
        } else {
            set y [expr {$core_y0 + $rail_clearance + $inner * ($element_height + $row_gap)}]
            place_block $inst $x $y [dict get $orientations $band,$column] up
            dict set expected $inst [list [dict get $pin_faces $column] north]
        }
        dict lappend channel_macros $band,$slice $inst
    }
}

# scale banks in the middle of the center band, two column pairs, half 0 above half 1
set scale_pair [expr {2 * $scale_width + $channel}]
set cluster_x0 [expr {round((($core_x0 + $core_x1) / 2 - $scale_pair) * $dbu) / double($dbu)}]
set cluster_y0 [expr {($north_y0 + $south_y1) / 2 - $scale_height - $row_height / 2}]
set scale_orientations {0,west MY 0,east R0 1,west R180 1,east MX}
foreach bank {0 1 2 3} {
    set column [expr {$bank % 2 ? "east" : "west"}]
    set x [expr {$cluster_x0 + ($bank / 2) * $scale_pair}]
    if {$column eq "east"} {
        set x [expr {$x + $scale_width + $channel}]
    }
    set upper [dict get $scale_macros $bank 0]
    set lower [dict get $scale_macros $bank 1]
    place_block $upper $x [expr {$cluster_y0 + $scale_height + $row_height}] [dict get $scale_orientations 0,$column] up
    place_block $lower $x $cluster_y0 [dict get $scale_orientations 1,$column] down
    dict set expected $upper [list [dict get $pin_faces $column] north]
    dict set expected $lower [list [dict get $pin_faces $column] south]
    dict lappend channel_macros scale,[expr {$bank / 2}] $upper $lower
}

# every macro inside the core and on the manufacturing grid (place_macro refuses overlaps)
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set m4_step [expr {round($m4_pitch * $dbu)}]
set m4_start [lindex [$m4_grid getGridY] 0]
set placed {}
foreach inst [dict keys $expected] {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        error "[$inst getName] is off the manufacturing grid"
    }
    lappend placed $inst

    # signal pins on the m4 tracks and on the edge that faces the channel, address towards the logic
    set pin_face ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_start) % $m4_step} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is off the M4 tracks"
        }
        set face [expr {[$pin xMin] == [$box xMin] ? "west" : [$pin xMax] == [$box xMax] ? "east" : "inside"}]
        if {$pin_face eq ""} {
            set pin_face $face
        } elseif {$face ne $pin_face} {
            error "[$inst getName] has pins on the $pin_face and $face edges"
        }
    }
    set address [[$inst findITerm {addr_in[0]}] getBBox]
    set address_face [expr {[$address yMin] + [$address yMax] > [$box yMin] + [$box yMax] ? "north" : "south"}]
    if {[list $pin_face $address_face] ne [dict get $expected $inst]} {
        error "[$inst getName] faces its pins $pin_face and its address $address_face,\
            expected [join [dict get $expected $inst] { and }]"
    }
}
puts "floorplan: [llength $placed] macros placed, pins facing their channels"

# pin channels carry no cells and no rows, since rows this short beside a macro get no taps.
# Each channel reaches one halo into the center band, so that no sliver of row is left at its mouth.
set halo [expr {4 * $row_height}]
set halo_dbu [expr {round($halo * $dbu)}]
set channels {}
dict for {key insts} $channel_macros {
    set x0 [$core xMax]
    set x1 [$core xMin]
    set y0 [$core yMax]
    set y1 [$core yMin]
    foreach inst $insts {
        set box [$inst getBBox]
        if {[lindex [dict get $expected $inst] 0] eq "east"} {
            set x0 [expr {min($x0, [$box xMax])}]
        } else {
            set x1 [expr {max($x1, [$box xMin])}]
        }
        set y0 [expr {min($y0, [$box yMin])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set y0 [expr {max([$core yMin], $y0 - $halo_dbu)}]
    set y1 [expr {min([$core yMax], $y1 + $halo_dbu)}]
    lappend channels [list $x0 $y0 $x1 $y1]
    create_blockage -region [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($dbu)} }]
}

cut_rows -endcap_master $tap_master -halo_width_x $halo -halo_width_y $halo
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel_box $channels {
        lassign $channel_box x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "floorplan: [llength $channels] channels blocked, $removed row pieces removed from them"

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# every row piece left holds taps, and no site is further than 30 um from one
set tap_reach [expr {30 * $dbu}]
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set bare {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set centers {}
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x <= [$box xMax]} {
                lappend centers $x
            }
        }
    }
    set centers [lsort -integer $centers]
    if {![llength $centers]} {
        lappend bare [$row getName]
        continue
    }
    set reach [expr {max([lindex $centers 0] - [$box xMin], [$box xMax] - [lindex $centers end])}]
    foreach left [lrange $centers 0 end-1] right [lrange $centers 1 end] {
        set reach [expr {max($reach, ($right - $left) / 2)}]
    }
    if {$reach > $tap_reach} {
        lappend bare [$row getName]
    }
}
if {[llength $bare]} {
    error "[llength $bare] rows have sites beyond 30 um of a tap, first [lindex $bare 0]"
}
puts "floorplan: [llength [$block getRows]] row pieces, each within reach of its taps"

# ports, west to east along the data flow
proc bits {name} {
    set found {}
    foreach bterm [$::block getBTerms] {
        regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base index
        if {$base eq $name} {
            lappend found [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
        }
    }
    if {![llength $found]} {
        error "no port $name"
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc place_edge {edge layers from to ports} {
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west { set location [list 0 $along] }
            east { set location [list $::die_width $along] }
            north { set location [list $along $::die_height] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set west_ports [concat \
    [lrange [bits wb_data] 0 511] [bits wb_scale] \
    [bits req_valid] [bits req_data] [bits req_ready] \
    [bits wb_valid] [bits wb_reg] [bits wb_ready] \
    [lrange [bits wb_data] 512 1023]]
suppress_message PPL 70
place_edge west {M4 M6} $south_y1 $north_y0 $west_ports

# feed lanes 4m to 4m+3 come from slice m, so the lanes climb the east edge in slice order
set feed [bits feed_data]
set east_ports [concat [lrange $feed 0 1151] [bits feed_valid] [bits feed_ready] [lrange $feed 1152 end]]
place_edge east {M4 M6} $core_y0 $core_y1 $east_ports

set north_ports [concat [bits hclk] [bits hresetn] \
    [bits ahb_hsel] [bits ahb_htrans] [bits ahb_hwrite] [bits ahb_hsize] [bits ahb_hready] \
    [bits ahb_haddr] [bits ahb_hwdata] [bits ahb_hreadyout] [bits ahb_hresp] [bits ahb_hrdata] \
    [bits scan_en] [bits scan_in] [bits scan_out]]
place_edge north {M5 M7} $core_x0 [expr {$slices_x0 + $element_width}] $north_ports

place_edge south {M7 M5} $core_x0 [expr {$core_x0 + 4.0}] [list clk rst_n]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports left unplaced, first [lindex $unplaced 0]"
}
puts "pins: west [llength $west_ports], east [llength $east_ports], north [llength $north_ports], southwest 2"

# port buffers. synthesis leaves most ports without a buffer or inverter of their own, and
# repair adds one only where a limit or hold asks for it. the clocks get theirs from the
# tree, the scan enable from its own tree and the scan chains from the stitching
set port_buffer BUFx2_ASAP7_75t_L
set buffered {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|hclk|scan_)} $port]} {
        continue
    }
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [lmap iterm $iterms { [[$iterm getInst] getMaster] getName }]
        if {[llength $loads] == 0 || ([llength $loads] == 1 && [regexp {^(BUF|INV)} [lindex $loads 0]])} {
            continue
        }
        insert_buffer -buffer_cell $port_buffer -net [$net getName] \
            -buffer_name port_buffer_[llength $buffered] -net_name port_net_[llength $buffered]
    } else {
        if {[llength $iterms] == 1} {
            set driver [[[lindex $iterms 0] getInst] getMaster]
            if {[regexp {^(BUF|INV|TIE)} [$driver getName]]} {
                continue
            }
        }
        insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $port] \
            -buffer_name port_buffer_[llength $buffered] -net_name port_net_[llength $buffered]
    }
    lappend buffered $port
}
foreach inst [$block getInsts] {
    if {[string match port_buffer_* [$inst getName]]} {
        $inst setPlacementStatus NONE
    }
}
puts "floorplan: buffers added on [llength $buffered] ports"

# the feed output stage is fenced into the east strip beside its pins: the output registers, the
# cells between them and the ports, the skid registers and the cells from these to the output
# registers. The logic that selects the collector ahead of the skid stays outside, so that one
# net a bit crosses into the strip.
proc names {objects} {
    lsort -unique [lmap object $objects { get_full_name $object }]
}
proc common {first second} {
    set known [dict create {*}[concat {*}[lmap name $second { list $name 1 }]]]
    set found {}
    foreach name $first {
        if {[dict exists $known $name]} {
            lappend found $name
        }
    }
    return $found
}
set feed_ports [get_ports {feed_valid feed_data*}]
set output_registers [get_fanin -to $feed_ports -startpoints_only -only_cells]
set output_data [get_pins -of_objects $output_registers -filter "direction == input && name == D"]
set output_q [get_pins -of_objects $output_registers -filter "direction == output"]
set skid_registers [get_cells -filter "ref_name =~ SDFH*" *skid*]
set skid_q [get_pins -of_objects $skid_registers -filter "direction == output"]
if {[llength $skid_registers] < [llength [get_ports feed_data*]]} {
    error "found [llength $skid_registers] skid registers for [llength [get_ports feed_data*]] feed bits"
}
set stage [concat [names $output_registers] [names $skid_registers] \
    [common [names [get_fanout -from $output_q -only_cells]] [names [get_fanin -to $feed_ports -only_cells]]] \
    [common [names [get_fanout -from $skid_q -only_cells]] [names [get_fanin -to $output_data -only_cells]]]]

set region [odb::dbRegion_create $block feed_output]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round(($slices_x0 + 4 * $pair_width) * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region feed_output]
foreach name [lsort -unique $stage] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $group addInst $inst
    }
}
puts "floorplan: [llength [$group getInsts]] cells of the feed output stage fenced into the east strip,\
    [llength $output_registers] output and [llength $skid_registers] skid registers among them"

report_design_area
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
