source flow/setup.tcl

set def_file $build_dir/3_place.def
if {[info exists ::env(PICTURE_DEF)]} {
    set def_file $::env(PICTURE_DEF)
}
set image $build_dir/[file rootname [file tail $def_file]].png
if {[info exists ::env(PICTURE)]} {
    set image $::env(PICTURE)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

# the supply straps would hide the cells
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9} {
    gui::set_display_controls $control visible false
}

# narrower pictures drop the standard cells, which are then under a pixel high
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1500 $image
puts "picture: $image"
exit
