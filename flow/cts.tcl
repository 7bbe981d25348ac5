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
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL -tree_buf BUFx24_ASAP7_75t_SL -buf_list $clock_buffers \
    -sink_clustering_size 32 -max_slew 75 -max_skew 45 -apply_ndr half

# the port budgets follow the tree, so the constraints are read again with it in place
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_clock_tree -max_skew 45 -max_slew 75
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
