source flow/setup.tcl

foreach name {ECO_IN ECO_BASE ECO_PATHS ECO_BITS} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
design_settings
set block [ord::get_db_block]
set reports $build_dir/reports

# the func mode as the sign-off times it, with scan_en held low
set_case_analysis 0 [get_ports scan_en]
file mkdir $reports

# the routed design's checks
check_placement -verbose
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

# endpoints without constraints, against those of the released layout
proc unconstrained_in {path} {
    if {![file exists $path]} {
        error "read check: $path is missing"
    }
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
set released [dict create]
foreach name [unconstrained_in $::env(ECO_BASE)/reports/8_eco_check_setup.rpt] {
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
puts "check: [llength $unconstrained] unconstrained endpoints beyond the released layout's ($spare_pins spare cell pins apart)[expr {[llength $unconstrained] ? ", first [lindex $unconstrained 0]" : ""}]"

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/8_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $reports/8_eco_hold.rpt
puts "timing: setup wns [format %.1f [expr {min(0, [worst_slack -max])}]] ps, tns [format %.1f [total_negative_slack -max]] ps,\
    hold worst slack [format %.1f [worst_slack -min]] ps (extracted)"

# the changed read data bits: the path from the address register, the hresetn feedthrough and
# the path from the registers that the fix adds (ECO_FROM), each corner
set paths [open $::env(ECO_PATHS) w]
puts $paths "port\tpath\tcorner\tsetup_ps\thold_ps"
set address [get_pins -of_objects [get_cells u_ahb_regs.phase_word*] -filter "direction == output"]
set sources [list register $address feedthrough [get_ports hresetn]]
if {[info exists ::env(ECO_FROM)]} {
    lappend sources added [get_pins -of_objects [get_cells $::env(ECO_FROM)] -filter "direction == output"]
}
foreach bit $::env(ECO_BITS) {
    set port [get_ports "ahb_hrdata\[$bit\]"]
    foreach {path from} $sources {
        foreach corner {slow fast} {
            set setup [get_property [lindex [find_timing_paths -from $from -to $port -path_delay max -corner $corner] 0] slack]
            set hold [get_property [lindex [find_timing_paths -from $from -to $port -path_delay min -corner $corner] 0] slack]
            puts $paths [join [list "ahb_hrdata\[$bit\]" $path $corner [format %.1f $setup] [format %.1f $hold]] \t]
            puts "read path: ahb_hrdata\[$bit\] $path $corner setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
        }
        report_checks -from $from -to $port -path_delay max -corner slow -fields {slew cap fanout} \
            >> $reports/8_eco_read_paths.rpt
    }
}
close $paths

# the case on scan_en gives its buffer tree no driver slew, so limits are counted with it free
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_eco_limits.rpt
puts "check: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count] limit violations"
set_case_analysis 0 [get_ports scan_en]
puts "check: $drc_count router violations, $wiring_faults wiring faults"

if {[info exists ::env(ECO_OUT)]} {
    write_db $::env(ECO_OUT)
}
