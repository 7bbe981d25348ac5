source flow/setup.tcl

read_db $build_dir/9_final.odb
set corner $::env(VIEW_CORNER)
set grade [dict get $corner_grades $corner]
set views $build_dir/views

# the timing model is written from the constraints without their driving cell, which would
# otherwise be counted into every arc of the model
set source [open $sdc_file]
set constraints [read $source]
close $source
set filtered [open $views/${design}_model.sdc w]
foreach line [split $constraints \n] {
    if {![string match set_driving_cell* $line]} {
        puts $filtered $line
    }
}
close $filtered

set ::clock_tree_built 1
read_sdc $views/${design}_model.sdc
set_dont_use $dont_use
set_layer_parasitics
read_spef $views/$design.spef
write_timing_model -corner $corner -library_name ${design}_[string tolower $grade] $views/${design}_[string tolower $grade].lib
