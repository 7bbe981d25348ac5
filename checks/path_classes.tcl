source checks/corner_session.tcl

set output [open $::env(CLASS_OUTPUT) w]
set report [open $::env(CLASS_REPORT) w]
puts $output "meta def $def_file"
puts $output "meta parasitics $parasitics"
puts $output "meta corner $corner"
puts $output "meta sdc $sdc_file"

proc worst {found} {
    set best ""
    foreach path $found {
        if {$best eq "" || [get_property $path slack] < [get_property $best slack]} {
            set best $path
        }
    }
    return $best
}

proc record {label found} {
    set path [worst $found]
    if {$path eq ""} {
        puts $::output "class\t$label\tnone\t-\t-"
        return
    }
    puts $::output [format "class\t%s\t%.1f\t%s\t%s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc paths {args} {
    return [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
}

# macro pins by bank kind
set element_macros [get_cells -filter "ref_name == fakeram7_64x256" *]
set scale_macros [get_cells -filter "ref_name == fakeram7_128x64" *]
proc grant_pins {macros} {
    return [concat [get_pins -of_objects $macros -filter "name =~ addr_in*"] \
        [get_pins -of_objects $macros -filter "name == ce_in"] [get_pins -of_objects $macros -filter "name == we_in"]]
}

# bank reads and grants, worst bank of each kind
foreach kind {element scale} {
    set macros [set ${kind}_macros]
    set worst_read ""
    set worst_grant ""
    foreach macro $macros {
        set read [paths -through [get_pins -of_objects $macro -filter "name =~ rd_out*"]]
        set grant [paths -to [grant_pins $macro]]
        set worst_read [worst [concat $worst_read $read]]
        set worst_grant [worst [concat $worst_grant $grant]]
    }
    record "bank read, $kind" $worst_read
    record "grant, $kind" $worst_grant
}

# ports
set clk_data [all_registers -clock clk -data_pins]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == ENA"]
record "request inputs" [paths -from [get_ports {req_valid req_data*}]]
record "writeback inputs" [paths -from [get_ports {wb_valid wb_reg* wb_data* wb_scale*}]]
foreach pin $gate_enables {
    dict set excluded $pin 1
}
set feed_ready_ends [lmap pin $clk_data { expr {[dict exists $excluded $pin] ? [continue] : $pin} }]
record "feed_ready to registers" [paths -from [get_ports feed_ready] -to $feed_ready_ends]
record "ready and valid outputs" [paths -to [get_ports {req_ready wb_ready feed_valid}]]
record "feed data outputs" [paths -to [get_ports feed_data*]]
record "gate enable from feed_ready" [paths -from [get_ports feed_ready] -to $gate_enables]

# internal classes
set slots [get_cells -filter "is_sequential" {collector[*].u_collector.operand[*].*}]
set feed_outputs [get_cells -filter "is_sequential" {u_feed.slice[*].out_part[*]* u_feed.slice[*].skid_part[*]*}]
record "slot to feed output" [paths -from $slots -to $feed_outputs]
record "crossing clk to hclk" [paths -from [get_clocks clk] -to [get_clocks hclk]]
record "crossing hclk to clk, registers" [paths -from [all_registers -clock hclk] -to $clk_data]
record "rst_n to synchronizer" [paths -from [get_ports rst_n]]
record "reset synchronizer to ctrl crossing" [paths -from [get_cells {u_reset_sync.*}] -to [get_cells -filter "is_sequential" {u_ctrl_crossing.*}]]
record "hresetn to clk" [paths -from [get_ports hresetn] -to [get_clocks clk]]

# other internal: the worst clk register pair outside the classes above
foreach pin [get_pins -of_objects [concat $element_macros $scale_macros] -filter "direction == input"] {
    dict set excluded $pin 1
}
foreach cell $slots {
    dict set slot_names [get_full_name $cell] 1
}
foreach cell $feed_outputs {
    dict set feed_names [get_full_name $cell] 1
}
set other ""
set seen 0
foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count 400 -endpoint_path_count 1 \
        -from [all_registers -clock clk] -to $clk_data] {
    incr seen
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_cell [get_full_name [get_cells -of_objects $start]]
    set end_cell [get_full_name [get_cells -of_objects $end]]
    if {[dict exists $excluded $end]} {
        continue
    }
    if {[get_property [get_cells -of_objects $start] ref_name] in {fakeram7_64x256 fakeram7_128x64}} {
        continue
    }
    if {[dict exists $slot_names $start_cell] && [dict exists $feed_names $end_cell]} {
        continue
    }
    if {[string match u_reset_sync.* $start_cell] && [string match u_ctrl_crossing.* $end_cell]} {
        continue
    }
    set other $path
    break
}
record "other internal" $other
puts $output "meta other_searched $seen"

# scan ports in full, with the geometry of every pin on the path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc place_of {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set bterm [$::block findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
    } else {
        set box [[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    }
    return [format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc wire_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return "- -"
    }
    set db_net [$::block findNet [get_full_name $net]]
    set length -
    if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"
            && ![catch {[$db_net getWire] getLength} units]} {
        set length [format %.1f [expr {$units / double($::dbu)}]]
    }
    return "[get_full_name $net] $length"
}
foreach {label direction ports} {scan_out to {scan_out*} scan_in from {scan_in*}} {
    foreach delay {max min} {
        set path [worst [find_timing_paths -path_delay $delay -$direction [get_ports $ports] -group_path_count 1 \
            -path_group clk]]
        puts $output [format "scan\t%s\t%s\t%.1f\t%s\t%s\t%.1f" $label $delay [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
            [get_property $path arrival]]
        if {$delay eq "max"} {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                puts $output [format "point\t%s\t%s\t%.1f\t%s\t%s" $label [get_full_name $pin] \
                    [get_property $point arrival] [place_of $pin] [wire_of $pin]]
            }
        }
        puts $report "== $label $delay"
        with_output_to_variable text {
            report_checks -$direction [get_ports $ports] -path_delay $delay -path_group clk -group_path_count 1 \
                -format full_clock_expanded -fields {fanout cap slew} -digits 1
        }
        puts $report $text
    }
}
foreach clock {clk hclk} {
    set reference [lindex [at_mean_arrival $clock] 3]
    puts $output [format "reference\t%s\t%s\t%.1f\t%.1f\t%.1f" $clock [get_full_name $reference] [mean_clock_arrival $clock] \
        [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}
puts $output "worst setup [format %.1f [worst_slack -max]] hold [format %.1f [worst_slack -min]]"
puts $output end
close $report
close $output
