source flow/setup.tcl

read_db $build_dir/6_grt.odb
set ::clock_tree_built 1
design_settings
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# the deck keeps a V1 cut 30 nm corner to corner from the cuts of the rails' via stacks under
# the m9 straps (V1.S.3), which the router does not know. Each stack's V1 array gets an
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
