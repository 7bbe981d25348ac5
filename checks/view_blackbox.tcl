foreach name {VIEW_TOP VIEW_LEF VIEW_LIBERTY VIEW_WRAPPER VIEW_WRAPPER_SDC VIEW_CORNER VIEW_OUTPUT VIEW_REPORT} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
    error "corner $corner is not one of SS, TT and FF"
}
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
source checks/view_groups.tcl

# technology, the block's abstract and its model of the corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)
set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib*]
if {[llength $found] != 1} {
    error "expected one INVBUF LVT $corner library, found [llength $found]"
}
read_liberty [lindex $found 0]
read_liberty $::env(VIEW_LIBERTY)

# the block as one cell, with the port budgets around it
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(VIEW_TOP)
read_sdc $::env(VIEW_WRAPPER_SDC)
set_propagated_clock [all_clocks]

set output [open $::env(VIEW_OUTPUT) w]
set report [open $::env(VIEW_REPORT) w]
puts $output "meta blackbox func $corner"
with_output_to_variable text {report_clock_latency -include_internal_latency -digits 1}
puts $report "== clock latency as the model gives it\n$text"
puts $output "worst setup [worst_slack -max] hold [worst_slack -min]"
report_port_groups $output $report
puts $output end
close $report
close $output
