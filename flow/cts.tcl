source flow/setup.tcl

read_db $build_dir/4_scan.odb
design_settings
set block [ord::get_db_block]

# the east strip fence has served placement. Clock, scan enable and hold buffers join no group,
# so the fence is taken away to let them stand beside the output stage.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# estimates that follow the extraction rules. With the averaged wire values the builder balanced
# leaves that routing then put 20 ps apart (run 13)
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# slvt clock buffers
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# macro clock pins are sinks of the tree like the registers, so the builder balances them together.
# The levels above the leaves are all BUFx24, which drive the long upper branches from the
# southwest corner faster than the builder's own choice (doc/plan.rst, Clocking). The slew aim
# of 75 ps at SS keeps the clock pins near 51 ps at TT, under the 60 ps limit
set sink_cluster_size 32
if {[info exists ::env(CTS_SINK_CLUSTER_SIZE)]} {
    set sink_cluster_size $::env(CTS_SINK_CLUSTER_SIZE)
}
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -tree_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers \
    -sink_clustering_size $sink_cluster_size -max_slew 75 -max_skew 45 -apply_ndr half

# the port budgets follow the tree, so the constraints are read again with it in place
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_clock_tree -max_skew 45 -max_slew 75

# shift mode drives clk and hclk in phase and times them together, so hold from hclk to clk
# registers asks for the difference of their insertion delays. Release 1.1 put that difference,
# about 230 ps, into delay cells on the crossings, which func bounds by one clk period. Where
# HCLK_BALANCE is set, the root of hclk is delayed instead until its mean register arrival
# comes within 15 ps of that of clk
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

if {[info exists ::env(HCLK_BALANCE)]} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm hclk] getNet]
    set balance_cells 0
    while {$balance_cells < 12} {
        set gap [expr {[mean_register_arrival clk] - [mean_register_arrival hclk]}]
        puts "hclk balance: clk mean arrival lies [format %.1f $gap] ps after that of hclk"
        if {$gap < 15.0} {
            break
        }
        set loads {}
        foreach iterm [$port_net getITerms] {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set box [[[lindex [$port_net getITerms] 0] getInst] getBBox]
        set cell [expr {$gap > 70.0 ? "HB4xp67_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
        insert_buffer -buffer_cell $cell -net [$port_net getName] -load_pins $loads \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
            -buffer_name hclk_balance_$balance_cells -net_name hclk_balance_net_$balance_cells
        incr balance_cells
        estimate_parasitics -placement
    }
    puts "hclk balance: $balance_cells cells at the root of hclk"
}
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

write_db $build_dir/5_cts.odb

# timing and the tree
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $reports/5_cts_hold.rpt
report_clock_skew > $reports/5_cts_skew.rpt
report_clock_latency > $reports/5_cts_latency.rpt
puts "timing: setup wns [format %.1f [expr {min(0, [worst_slack -max])}]] ps, tns [format %.1f [total_negative_slack -max]] ps,\
    hold worst slack [format %.1f [worst_slack -min]] ps (propagated clocks)"
report_design_area
