# port groups of the budgets; scan_en is held by case analysis and left out
set port_groups {
    request   {req_*}
    writeback {wb_*}
    feed      {feed_*}
    ahb       {ahb_*}
    scan      {scan_in* scan_out*}
    reset     {rst_n hresetn}
}

proc worst_path_slack {ends} {
    set worst none
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The budgets hold for the paths of the clock groups, and the worst setup over every group,
# set_max_delay bounds included, is given apart. A bound with -ignore_clock_latency (the
# crossings, the resets, the hclk flop at the end of scan chain 15) leaves out the clock
# latency that a cell model holds, so the model cannot reproduce it.
proc report_port_groups {output report {label group}} {
    foreach {group patterns} $::port_groups {
        foreach {direction side} {input from output to} {
            set ports [get_ports -quiet -filter "direction == $direction" $patterns]
            if {![llength $ports]} {
                continue
            }
            set figures {}
            foreach delay {max min} {
                set ends {}
                foreach path_group {clk hclk} {
                    lappend ends {*}[find_timing_paths -$side $ports -path_delay $delay -path_group $path_group -group_path_count 1]
                }
                lappend figures [worst_path_slack $ends]
                with_output_to_variable text [list report_checks -$side $ports -path_delay $delay \
                    -group_path_count 1 -format full_clock -digits 1]
                puts $report "== $label $group $direction [dict get {max setup min hold} $delay]\n$text"
            }
            lappend figures [worst_path_slack [find_timing_paths -$side $ports -path_delay max -group_path_count 1]]
            puts $output "$label $group $direction [llength $ports] setup [lindex $figures 0] hold [lindex $figures 1] any [lindex $figures 2]"
        }
    }
}
