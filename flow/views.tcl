source flow/setup.tcl

read_db $build_dir/9_final.odb
set corner $::env(VIEW_CORNER)
set grade [string tolower [dict get $corner_grades $corner]]
set views $build_dir/views
file mkdir $views

# parasitics of the corner. The sign-off extracts every ASAP7 corner with the platform's one
# set of rules, unscaled, and with the cut resistances of setRC.tcl, which
# set_layer_parasitics puts into the database, so the three files carry the same parasitics.
set_layer_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design}_$grade.spef
read_spef $views/${design}_$grade.spef

# the timing model is written from the constraints without their driving cell, which would
# otherwise be counted into every arc of the model
set source [open $sdc_file]
set constraints [read $source]
close $source
set model_sdc $views/${design}_${grade}_model.sdc
set filtered [open $model_sdc w]
foreach line [split $constraints \n] {
    if {![string match set_driving_cell* $line]} {
        puts $filtered $line
    }
}
close $filtered

# arcs count from the clk pin, through the built tree
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
report_clock_latency -digits 1

# insertion at the clock pins, midway between early and late like the port budgets' mean
set table [open $views/${design}_${grade}_clocks.tsv w]
puts $table "clock\tmean_ps\tearliest_ps\tlatest_ps\tsinks"
foreach clock {clk hclk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    set arrivals [lsort -real $arrivals]
    puts $table [format "%s\t%.1f\t%.1f\t%.1f\t%d" $clock [mean_clock_arrival $clock] \
        [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}
close $table

write_timing_model -corner $corner -library_name ${design}_$grade $views/${design}_$grade.lib
