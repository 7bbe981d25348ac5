source flow/setup.tcl

read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
design_settings
set reports $build_dir/reports
file mkdir $reports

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
