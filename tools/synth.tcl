set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
set design $::env(DESIGN)
file mkdir $out
set_thread_count $::env(THREADS)

# slow corner, lvt cells first so that they set the units
set lib_dir $platform/lib/NLDM
proc kit_lib {pattern} {
    set found [glob -nocomplain $::lib_dir/$pattern]
    if {[llength $found] != 1} { error "expected one library for $pattern, found [llength $found]" }
    return [lindex $found 0]
}
foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [kit_lib asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}

# the clock gate cells are slvt
read_liberty [kit_lib asap7sc7p5t_SEQ_SLVT_SS_nldm_*.lib]

# macros last, since their library is in ns and pf
foreach macro {fakeram7_64x256 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# cells barred by the platform, scan cells that come later, flops without a scan twin and
# slvt cells other than the instantiated clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_SL}
unset_dont_use ICGx*_ASAP7_75t_SL

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# registers pair by name and value with the rtl for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n hresetn}

# choices whose arms agree are built as gates where a four-state simulation of the
# netlist would otherwise show x at feed_data that the rtl does not have
set_design_rules -same_polarity -needed_arms

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# a late derate 5% over that of the layout, as margin for placement and the clock tree
set_layout_estimate -figures {derate 0.05}

# design
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach name $::env(RTL_DEFINES) { lappend defines -define $name }
}
read_rtl -top $design -parameter NUM_COLLECTORS=$::env(NUM_COLLECTORS) {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# the port budgets count from the mean clock arrival at the registers. synthesis counts
# port delays on a real clock from its source unless the clocks are given a latency, and
# a latency of 0 makes both count from the register clock pins
set_clock_latency 0 [all_clocks]

# instantiated gates and macros must all come through. the gates are held by dont_touch
# because a gate whose enable is constant would otherwise be dissolved
set gates {}
set macros_in 0
foreach cell [get_cells -hierarchical -filter {defined(liberty_cell)}] {
    set master [get_name [get_property $cell liberty_cell]]
    if {[string match ICG* $master]} { lappend gates $cell }
    if {[string match fakeram7_* $master]} { incr macros_in }
}
if {[llength $gates]} { set_dont_touch $gates }

synthesize -removed $out/synth_removed.tsv -stages $out/stages

# reports
write_netlist $out/$design.v
write_register_record -flat $out/synth_registers.tsv
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_stat.txt
report_estimate > $out/synth_estimate.txt
set estimate [open $out/synth_estimate.txt]
set slacks [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
set estimated_slack [tcl::mathfunc::min 1e30 {*}[lmap {match value} $slacks { set value }]]
report_checks -path_count 20 > $out/synth_paths.txt
report_check_types > $out/synth_design_rules.txt
report_self_check > $out/synth_self_check.txt

# registers and gates held by a tie cell
set tied {}
foreach cell [get_cells *] {
    if {[string match TIE* [get_property $cell ref_name]]} {
        foreach pin [get_pins -of_objects $cell] { dict set tied [get_full_name [$pin net]] 1 }
    }
}
set constant {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {^(DFF|SDF|ICG)} $master]} continue
    foreach pin [get_pins -of_objects $cell] {
        set name [get_property $pin name]
        if {$name ni {D ENA}} continue
        if {[dict exists $tied [get_full_name [$pin net]]]} { lappend constant "[get_full_name $cell] $name" }
    }
}
set listing [open $out/synth_constant.txt w]
puts $listing [join $constant \n]
close $listing

# summary
set cells 0
set flops 0
set latches 0
set clock_gates 0
set macros 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram7_* $master]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
    if {[string match ICG* $master]} { incr clock_gates } \
    elseif {[regexp {^(DFF|SDF)} $master]} { incr flops } \
    elseif {[regexp {^D[HL]L} $master]} { incr latches }
}
set summary [open $out/synth_summary.txt w]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "latches $latches"
puts $summary "clock_gates $clock_gates"
puts $summary "macros $macros"
puts $summary "constant_inputs [llength $constant]"
puts $summary [format "slvt_percent %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "estimated_slack_ps %.1f" $estimated_slack]
puts $summary [format "ideal_slack_ps %.1f" [worst_slack -max]]
close $summary

# a latch, a lost clock gate or a lost macro fails the run
set faults {}
if {$latches} { lappend faults "$latches latches" }
if {$clock_gates != [llength $gates]} { lappend faults "$clock_gates of [llength $gates] clock gates kept" }
if {$macros != $macros_in} { lappend faults "$macros of $macros_in macros kept" }
if {[llength $faults]} {
    puts stderr "synthesis check failed: [join $faults {, }]"
    exit 1
}
