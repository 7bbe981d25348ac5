foreach name {VIEW_TOP VIEW_NETLIST VIEW_SPEF VIEW_SDC VIEW_MODE VIEW_CORNER VIEW_OUTPUT VIEW_REPORT} {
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

# kit views
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
set macro_masters {fakeram7_64x256 fakeram7_128x64}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}

# cell libraries of the corner, and the macros' typical view at every corner
set lib_dir $platform_dir/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one $group $flavour $corner library, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

# hand-off netlist and parasitics
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_spef $::env(VIEW_SPEF)

# the mode's constraints with the tree built, as the sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set output [open $::env(VIEW_OUTPUT) w]
set report [open $::env(VIEW_REPORT) w]
puts $output "meta flat $::env(VIEW_MODE) $corner"

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation printed no counts: $text"
}

# outputs that drive no net, those of the spare cells, have no wire to annotate
set open_outputs 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)/(\S+)$} $line -> instance port] || [llength [get_cells -quiet $instance]] != 1} {
        continue
    }
    set pin [get_pins -quiet $instance/$port]
    if {![llength $pin] || [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        incr open_outputs
    }
}
set unannotated [expr {$unannotated - $open_outputs}]
puts $output "annotation unannotated $unannotated partial $partial open $open_outputs"

# the register that the budgets count from, late for a launch and early for a capture
foreach clock {clk hclk} {
    set reference [lindex [at_mean_arrival $clock] 3]
    if {$reference eq ""} {
        error "the budgets of $clock have no reference register"
    }
    puts $output [format "clock %s mean %.1f early %.1f late %.1f" $clock [mean_clock_arrival $clock] \
        [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}
puts $output "worst setup [worst_slack -max] hold [worst_slack -min]"
report_port_groups $output $report

# The model is compared with the groups timed again with CRPR off. Flat timing credits the
# clock tree that a launching register shares with the budget reference inside the block,
# which a cell model cannot hold, and the credit changes with the register picked as reference.
set sta_crpr_enabled 0
if {[sta::crpr_enabled]} {
    error "clock reconvergence pessimism removal stays on"
}
report_port_groups $output $report plain
puts $output end
close $report
close $output
