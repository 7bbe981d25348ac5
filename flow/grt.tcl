source flow/setup.tcl

read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
design_settings
set reports $build_dir/reports
file mkdir $reports

# the latest clk registers set the insertion delay. Where CLOCK_LATE_WINDOW_PS is set, the clock
# cells within three levels above every register that lies within that window of the latest
# are tried a size larger one by one, round by round, while a round brings the latest arrival
# forward by more than 1 ps. The arrivals are estimated from placement with the layer values,
# as in the trial of run 19, whose sized tree routed 5 ps earlier than the builder's own.
if {[info exists ::env(CLOCK_LATE_WINDOW_PS)]} {
    set block [ord::get_db_block]
    set ::clock_cell_sizes [dict create {*}{
        BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
        BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
        BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
        BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
        BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
        ICGx1_ASAP7_75t_SL ICGx3_ASAP7_75t_SL
        ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL
        ICGx3_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
        ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
    }]

    proc clk_sink_arrivals {} {
        set arrivals {}
        foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
            set late [get_property $pin arrival_max_rise]
            if {$late ne ""} {
                lappend arrivals [list $late [get_full_name $pin]]
            }
        }
        return [lsort -real -decreasing -index 0 $arrivals]
    }

    proc pin_driver {inst_name pin_name} {
        set inst [[ord::get_db_block] findInst $inst_name]
        foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        return NULL
    }

    proc clk_latest {} {
        estimate_parasitics -placement
        return [lindex [clk_sink_arrivals] 0 0]
    }

    set window $::env(CLOCK_LATE_WINDOW_PS)
    set levels 3
    if {[info exists ::env(CLOCK_LATE_LEVELS)]} {
        set levels $::env(CLOCK_LATE_LEVELS)
    }
    set latest [clk_latest]
    for {set round 0} {$round < 6} {incr round} {
        set chosen {}
        foreach arrival [clk_sink_arrivals] {
            if {[lindex $arrival 0] < $latest - $window} {
                break
            }
            regexp {^(.*)/([^/]+)$} [lindex $arrival 1] -> inst_name pin_name
            for {set level 0} {$level < $levels} {incr level} {
                set driver [pin_driver $inst_name $pin_name]
                if {$driver eq "NULL"} {
                    break
                }
                set master [[$driver getMaster] getName]
                if {[dict exists $::clock_cell_sizes $master] && ![dict exists $chosen [$driver getName]]} {
                    dict set chosen [$driver getName] $master
                }
                set inst_name [$driver getName]
                set pin_name [expr {[string match ICG* $master] ? "CLK" : "A"}]
            }
        }

        # each cell is kept larger only if that brings the latest arrival forward, since a
        # larger cell that shares its driver with other branches can slow them more (run 20)
        set start $latest
        set kept 0
        dict for {name master} $chosen {
            set inst [$block findInst $name]
            $inst swapMaster [[ord::get_db] findMaster [dict get $::clock_cell_sizes $master]]
            set sized_latest [clk_latest]
            if {$sized_latest < $latest - 0.2} {
                set latest $sized_latest
                incr kept
            } else {
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
        }
        detailed_placement
        set latest [clk_latest]
        puts [format "clock sizing: round %d, %d of %d cells a size larger, latest clk arrival %.1f -> %.1f ps" \
            $round $kept [dict size $chosen] $start $latest]
        if {$kept == 0 || $latest >= $start - 1.0} {
            break
        }
    }
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 5
    detailed_placement
    check_placement -verbose
}


global_route -congestion_report_file $reports/6_grt_congestion.rpt -verbose

# repair on the routed wires
estimate_parasitics -global_routing

# slew and load keep a margin, since sign-off's extraction reads up to 15% above the flow's
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/6_grt_congestion.rpt

write_db $build_dir/6_grt.odb

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/6_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $reports/6_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_grt_limits.rpt
puts "timing: setup wns [format %.1f [expr {min(0, [worst_slack -max])}]] ps, tns [format %.1f [total_negative_slack -max]] ps,\
    hold worst slack [format %.1f [worst_slack -min]] ps (global routes)"
report_design_area
