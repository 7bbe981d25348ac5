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

# the repair leaves some chain links a few ps over the hold limit, where its further rounds win
# nothing (runs 13 and 14). Each register or macro input still under the aim gets a delay cell
# ahead of it. These are short paths (chain links, port and macro inputs, skid to output
# registers); the functional stage after this one repairs any setup that they lose
set hold_aim 20.0
set padded 0
global_route -start_incremental
for {set pass 1} {$pass <= 6} {incr pass} {
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    set links {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_aim -group_path_count 20000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_ports -quiet [get_full_name $pin]] eq ""} {
            lappend links $pin
        }
    }
    if {![llength $links]} {
        break
    }
    foreach pin $links {
        set iterm [sta::sta_to_db_pin $pin]
        set box [[$iterm getInst] getBBox]
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins $pin \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
            -buffer_name hold_pad_$padded -net_name hold_pad_net_$padded
        incr padded
    }
}
puts "eco shift: $padded register and macro inputs under $hold_aim ps of hold given a delay cell"
detailed_placement
global_route -end_incremental
detailed_route -verbose 0
filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $build_dir/7_shift.odb

extract_parasitics -for_timing -ext_model_file $extraction_rules
puts "timing: shift hold worst slack [format %.1f [worst_slack -min]] ps, setup worst slack [format %.1f [worst_slack -max]] ps (extracted)"
