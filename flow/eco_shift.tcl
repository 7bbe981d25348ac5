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

remove_fillers

# only the new and resized cells are legalised, so that the scan flops keep their places clear
# of the rails' V1 cuts
proc legalise_only {moving} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# weak drivers of wide nets. The sign-off read 408 ps of slew at SS (limit 320) on scan enable
# nets of 18 to 25 loads driven by a BUFx2, where the flow's extraction read 142 ps (run 14), so
# such drivers are made larger whatever the flow reads. Where the repair stages time scan_en
# free, they see that slew themselves and this is left out
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    global_route -start_incremental
    set strong [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set resized {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L} || [$inst isDoNotTouch]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 12} {
            $inst swapMaster $strong
            dict set resized [$inst getName] 1
        }
    }
    legalise_only $resized
    global_route -end_incremental
    detailed_route -verbose 0
    puts "eco shift: [dict size $resized] buffers of over 11 loads made BUFx6f"
}

# the sign-off times the scan inputs from another clock pin than the constraints' mean
# arrival, and read one scan_in to SI path 11 ps worse at FF (run 13), so hold aims at 20 ps
repair_routed_timing -extract_args "-ext_model_file $extraction_rules" -hold_margin 20 \
    -design_args "-slew_margin 20 -cap_margin 10"

# the repair leaves some chain links a few ps over the hold limit, where its further rounds win
# nothing (runs 13 and 14). Each register or macro input still under the aim gets a delay cell
# ahead of it. These are short paths (chain links, port and macro inputs, skid to output
# registers); the functional stage after this one repairs any setup that they lose
set hold_aim 20.0

# paths from hclk to clk, which shift mode times in phase, read 21 ps worse in the sign-off than
# here (u_ctrl_crossing.held_data to destination_data, run 14), so they aim at 40 ps
set crossing_hold_aim 40.0
set padded 0
set pads {}
global_route -start_incremental
for {set pass 1} {$pass <= 6} {incr pass} {
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    set links {}
    foreach path [find_timing_paths -path_delay min -slack_max $crossing_hold_aim -group_path_count 20000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set crossing [expr {[get_full_name [get_property $path startpoint_clock]] ne [get_full_name [get_property $path endpoint_clock]]}]
        if {[get_ports -quiet [get_full_name $pin]] eq "" && ($crossing || [get_property $path slack] < $hold_aim)} {
            lappend links $pin
        }
    }
    if {![llength $links]} {
        break
    }
    foreach pin $links {
        set iterm [sta::sta_to_db_pin $pin]
        set box [[$iterm getInst] getBBox]
        # a macro's pins lie far from its origin, so its delay cell goes to the pin itself
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
        }
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins $pin \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
            -buffer_name hold_pad_$padded -net_name hold_pad_net_$padded
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                dict set pads [[$other getInst] getName] 1
            }
        }
        incr padded
    }
}
puts "eco shift: $padded register and macro inputs under $hold_aim ps of hold given a delay cell"
legalise_only $pads
global_route -end_incremental
detailed_route -verbose 0
filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $build_dir/7_shift.odb

extract_parasitics -for_timing -ext_model_file $extraction_rules
puts "timing: shift hold worst slack [format %.1f [worst_slack -min]] ps, setup worst slack [format %.1f [worst_slack -max]] ps (extracted)"
