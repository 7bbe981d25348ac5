source flow/setup.tcl

read_db $::env(ECO_IN)
set ::clock_tree_built 1
design_settings
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set extraction_rules $platform_dir/rcx_patterns.rules

# fill the sites that the new cells left open
filler_placement $filler_masters
global_connect
check_placement -verbose

# the routed design's checks, as for release 1.0
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $reports/8_eco_drc.rpt -verbose 0
set markers_file [open $reports/8_eco_drc.rpt]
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
puts "check: [llength $unrouted] unrouted nets[expr {[llength $unrouted] ? ", first [lindex $unrouted 0]" : ""}]"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(ECO_OUT)

# constraint gaps against those of release 1.0, whose eco stage accounts for each of its own.
# Pins of spare cells, which hold no function, are counted apart.
set released [dict create]
set base_report $::env(ECO_BASE)/reports/8_eco_check_setup.rpt
if {![file exists $base_report]} {
    error "finish: release 1.0's constraint report $base_report is missing"
}
proc unconstrained_in {path} {
    set gaps [open $path]
    set section ""
    set names {}
    while {[gets $gaps line] >= 0} {
        if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
            continue
        }
        if {$section eq "unconstrained endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
            lappend names $name
        }
    }
    close $gaps
    return $names
}
foreach name [unconstrained_in $base_report] {
    dict set released $name 1
}
check_setup -verbose > $reports/8_eco_check_setup.rpt
set unconstrained {}
set spare_pins 0
foreach name [unconstrained_in $reports/8_eco_check_setup.rpt] {
    if {[dict exists $released $name]} {
        continue
    }
    if {[string match spare_* $name]} {
        incr spare_pins
        continue
    }
    lappend unconstrained $name
}
puts "check: [llength $unconstrained] unconstrained endpoints beyond release 1.0's ($spare_pins spare cell pins apart)[expr {[llength $unconstrained] ? ", first [lindex $unconstrained 0]" : ""}]"

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/8_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $reports/8_eco_hold.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells {eco_* crossing_closed* u_closed_echo* echo_previous*}]] \
    -group_path_count 10 -fields {slew cap fanout} > $reports/8_eco_fix_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells {eco_* crossing_closed* u_closed_echo* echo_previous*}]] \
    -group_path_count 10 -corner fast > $reports/8_eco_fix_hold.rpt
puts "timing: setup wns [format %.1f [expr {min(0, [worst_slack -max])}]] ps, tns [format %.1f [total_negative_slack -max]] ps,\
    hold worst slack [format %.1f [worst_slack -min]] ps (extracted)"
# the case on scan_en gives its buffer tree no driver slew in the timer, which then read 222 ps
# on a scan enable net where the sign-off read 408 ps (run 15), so limits are counted with it free
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_eco_limits.rpt
puts "check: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count] limit violations"
set_case_analysis 0 [get_ports scan_en]
puts "check: $drc_count router violations, $wiring_faults wiring faults"
