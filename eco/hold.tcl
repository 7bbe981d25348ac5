source flow/setup.tcl

# hold of the registers whose inputs the fix made, in shift mode, which times clk and hclk in phase. The release's
# aims stand: 20 ps within a clock and 40 ps from hclk to clk, where the sign-off read 21 ps
# less than the flow on a crossing path (run 14)
read_db $::env(ECO_IN)
set ::clock_tree_built 1
set sdc_file constraints/shift.sdc
design_settings
set block [ord::get_db_block]
set extraction_rules $platform_dir/rcx_patterns.rules
source flow/rail_cuts.tcl
source eco/free_sites.tcl
source eco/route_changes.tcl
global_route -start_incremental

set hold_aim 20.0
set crossing_hold_aim 40.0
set registers [get_cells {crossing_closed* u_closed_echo.* echo_previous* u_main_reset_seen.first_stage*}]
if {[llength $registers] != 5} {
    error "hold: found [llength $registers] of the five registers whose inputs the fix made, expected five"
}
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set padded 0
for {set pass 1} {$pass <= 12} {incr pass} {
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    set short {}
    foreach path [find_timing_paths -path_delay min -to [get_pins -of_objects $registers -filter "direction == input"] \
        -slack_max $crossing_hold_aim -group_path_count 100 -endpoint_path_count 1] {
        set crossing [expr {[get_full_name [get_property $path startpoint_clock]] ne [get_full_name [get_property $path endpoint_clock]]}]
        if {$crossing || [get_property $path slack] < $hold_aim} {
            lappend short [get_property $path endpoint]
        }
    }
    if {![llength $short]} {
        break
    }
    # the delay cell is made and wired here rather than by the resizer, whose placement of it
    # moves fill that this stage keeps track of
    foreach pin $short {
        set iterm [sta::sta_to_db_pin $pin]
        set box [[$iterm getInst] getBBox]
        set delay [odb::dbInst_create $block $delay_master eco_hold_$padded]
        set delayed [odb::dbNet_create $block eco_hold_net_$padded]
        [$delay findITerm A] connect [$iterm getNet]
        $iterm disconnect
        $iterm connect $delayed
        [$delay findITerm Y] connect $delayed
        place_in_fill $delay [$box xMin] [$box yMin]
        incr padded
    }
}
if {$pass > 12} {
    error "hold: the fix's register inputs are still under the hold aims after $padded delay cells"
}
puts "hold: $padded delay cells ahead of the fix's register inputs, $fill_removed fillers and decaps removed"
filler_placement $filler_masters
global_connect
route_changes hold

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_checks -path_delay min -to [get_pins -of_objects $registers -filter "direction == input"] -group_path_count 8 \
    -format end -corner fast
puts "timing: shift hold worst slack [format %.1f [worst_slack -min]] ps, setup worst slack [format %.1f [worst_slack -max]] ps (extracted)"
write_db $::env(ECO_OUT)
