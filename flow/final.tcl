source flow/setup.tcl

read_db $build_dir/8_eco.odb
set ::clock_tree_built 1
design_settings
set views $build_dir/views
file mkdir $views

set block [ord::get_db_block]
source flow/rail_cuts.tcl
set beside [rail_cut_conflicts]
puts "final: $beside scan flops beside the rails' V1 cuts"
if {$beside} {
    error "final: $beside scan flops stand beside the rails' V1 cuts, which the deck's V1.S.3 fails"
}

# the routing stage's V1 obstructions beside the rails' via stacks
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "V1"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# layout, netlists with and without the physical-only cells, and constraints as the flow saw them
write_def $build_dir/9_final.def
write_verilog -include_pwr_gnd $views/${design}_physical.v
write_verilog -remove_cells [concat $tap_master $filler_masters] \
    $views/$design.v
write_sdc $views/$design.sdc

# parasitics and timing models of each corner come from flow/views.tcl
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_db $build_dir/9_final.odb
