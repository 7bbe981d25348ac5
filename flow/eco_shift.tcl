source flow/setup.tcl

# hold in shift mode, which the other stages do not time: the chain links, the chain ends at
# scan_out and the crossings' first stages, whose D pins the shift clocks time in phase
read_db $build_dir/7_route.odb
set ::clock_tree_built 1
set sdc_file constraints/shift.sdc
design_settings
set extraction_rules $platform_dir/rcx_patterns.rules

extract_parasitics -for_timing -ext_model_file $extraction_rules
puts "eco shift: before, hold worst slack [format %.1f [worst_slack -min]] ps, setup worst slack [format %.1f [worst_slack -max]] ps"

# the sign-off times the scan inputs from another clock pin than the constraints' mean
# arrival, and read one scan_in to SI path 11 ps worse at FF (run 13), so hold aims at 20 ps
remove_fillers
repair_routed_timing -extract_args "-ext_model_file $extraction_rules" -hold_margin 20 \
    -design_args "-slew_margin 20 -cap_margin 10"
filler_placement $filler_masters
global_connect

write_db $build_dir/7_shift.odb

extract_parasitics -for_timing -ext_model_file $extraction_rules
puts "timing: shift hold worst slack [format %.1f [worst_slack -min]] ps, setup worst slack [format %.1f [worst_slack -max]] ps (extracted)"
