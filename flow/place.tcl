source flow/setup.tcl

read_db $build_dir/2_pdn.odb
design_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the repair buffers of the macros' read data gather at each channel's mouth, where the rails
# drew about 33 uA/um and dropped the most (run 13). Partial blockages keep the first rows there
# at half density while the cells are placed, so that the buffers spread over more rails. They
# are taken out again before the placement is checked, since they lie over fixed taps
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set core [$block getCoreArea]
set mouth_rows 10
set mouth_width 6.0
set mouths {}
foreach channel [$block getBlockages] {
    set box [$channel getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$core yMin] [$core yMax]] {
        expr {$value / double($dbu)}
    }] x0 y0 x1 y1 core_y0 core_y1
    foreach {low high} [list [expr {$y0 - $mouth_rows * $row_height}] $y0 $y1 [expr {$y1 + $mouth_rows * $row_height}]] {
        if {$low >= $core_y0 && $high <= $core_y1} {
            lappend mouths [create_blockage -region [list [expr {$x0 - $mouth_width}] $low [expr {$x1 + $mouth_width}] $high] \
                -max_density 50]
        }
    }
}
puts "placement: [llength $mouths] channel mouths at half density"

# placement
global_placement -timing_driven -routability_driven -density 0.35
estimate_parasitics -placement
repair_tie_fanout -separation 1.0 */$tie_low_master/L
repair_tie_fanout -separation 1.0 */$tie_high_master/H
repair_design
repair_timing -setup -setup_margin 10
detailed_placement

# cells that global placement left inside the east strip's fence without belonging to it,
# and repair buffers beside them, are legalised out of the strip, up to 117 um away in run 12,
# which undid the setup repair of the feed select. setup is repaired again on legal places
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
improve_placement
optimize_mirroring
foreach mouth $mouths {
    odb::dbBlockage_destroy $mouth
}
check_placement -verbose

# supply pins of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def

# timing at the slow corner
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/3_place_hold.rpt

set element_macros [get_cells -filter "ref_name == fakeram7_64x256" *]
set scale_macros [get_cells -filter "ref_name == fakeram7_128x64" *]
proc macro_pins {macros pattern} {
    get_pins -of_objects $macros -filter "name =~ $pattern"
}
set feed_registers [get_fanin -to [get_ports feed_data*] -startpoints_only -only_cells]

set groups [list \
    "element bank read" [list -from [macro_pins $element_macros rd_out*]] \
    "scale bank read" [list -from [macro_pins $scale_macros rd_out*]] \
    "grant to address and enable" [list -to [concat [macro_pins $element_macros addr_in*] [macro_pins $element_macros ce_in] \
        [macro_pins $element_macros we_in] [macro_pins $scale_macros addr_in*] [macro_pins $scale_macros ce_in] [macro_pins $scale_macros we_in]]] \
    "writeback to macro data" [list -to [concat [macro_pins $element_macros wd_in*] [macro_pins $scale_macros wd_in*]]] \
    "feed to output registers" [list -to [get_pins -of_objects $feed_registers -filter "name == D"]] \
    "request port in" [list -from [get_ports {req_valid req_data*}]] \
    "request port out" [list -to [get_ports req_ready]] \
    "writeback port in" [list -from [get_ports {wb_valid wb_reg* wb_data* wb_scale*}]] \
    "writeback port out" [list -to [get_ports wb_ready]] \
    "feed port in" [list -from [get_ports feed_ready]] \
    "feed port out" [list -to [get_ports {feed_valid feed_data*}]] \
    "ahb port in" [list -from [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]] \
    "ahb port out" [list -to [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]] \
    "reset in" [list -from [get_ports rst_n]] \
]

set summary [open $reports/3_place_groups.rpt w]
file delete $reports/3_place_group_paths.rpt
puts $summary [format "%-30s %10s  %s" group "slack ps" "worst path"]
dict for {name selection} $groups {
    set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 1]
    if {![llength $paths]} {
        error "no timed path in group $name"
    }
    set path [lindex $paths 0]
    set line [format "%-30s %10.1f  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $summary $line
    puts "timing: $line"
    report_checks -path_delay max {*}$selection -fields {slew cap fanout} >> $reports/3_place_group_paths.rpt
}
close $summary

set worst [worst_slack -max]
puts "timing: setup wns [format %.1f [expr {min(0, $worst)}]] ps, tns [format %.1f [total_negative_slack -max]] ps,\
    worst slack [format %.1f $worst] ps, hold worst slack [format %.1f [worst_slack -min]] ps (ideal clocks)"

# cells and their area, without taps and macros
set cells 0
set cell_area 0.0
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    regexp {^[A-Z]+[0-9]*} [$master getName] kind
    dict incr kinds $kind
}
set kinds [lsort -stride 2 -index 1 -integer -decreasing $kinds]
puts "placement: $cells cells, [format %.1f $cell_area] um2, most used [lrange $kinds 0 11]"
report_design_area

# static drop estimate with the macros' budgets and the cells' default activity. Before the clock
# tree, the switching power of each gated clock net is charged to its clock gate alone, so the
# cells' worst figure is pessimistic there. Sign-off judges the drop on the routed design.
set supply 0.63
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { set_pdnsim_inst_power -inst [$inst getName] -power 3.0e-3 }
        fakeram7_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3 }
    }
}
report_power -corner slow > $reports/3_place_power.rpt
set_pdnsim_net_voltage -corner slow -net VDD -voltage $supply
set_pdnsim_net_voltage -corner slow -net VSS -voltage 0
foreach net {VDD VSS} {
    set voltages $reports/3_place_ir_$net.csv
    analyze_power_grid -corner slow -net $net -source_type FULL -voltage_file $voltages
    set file [open $voltages]
    gets $file
    set worst {macro {0 none} cell {0 none}}
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set inst [lindex $fields 0]
        set volts [lindex $fields end]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        set kind [expr {[[[$block findInst $inst] getMaster] isBlock] ? "macro" : "cell"}]
        if {$drop > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $drop $inst]
        }
    }
    close $file
    dict for {kind entry} $worst {
        lassign $entry drop inst
        if {$inst eq "none"} {
            error "no $kind voltages in $voltages"
        }
        puts "ir: $net worst $kind [format %.2f [expr {1000 * $drop}]] mV\
            ([format %.2f [expr {100 * $drop / $supply}]]% of $supply V) at $inst"
    }
}
