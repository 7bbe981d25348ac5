source checks/corner_session.tcl

set output [open $::env(CHECK_OUTPUT) w]
puts $output "meta $corner def $def_file"
puts $output "meta $corner parasitics $parasitics"

# clock pins of the registers and macros of each clock
set register_pins {}
foreach clock {clk hclk} {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        set kind [expr {[get_property $cell ref_name] in $macro_masters ? "macro" : "register"}]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            set early none
            set late none
        }
        puts $output "sink $corner $clock $kind [get_full_name $pin] $early $late"
        if {$kind eq "register"} {
            dict set register_pins [get_full_name $cell] [get_full_name $pin]
        }
    }
}

# port registers of the two strips
set west [concat \
    [get_fanout -from [get_ports -filter "direction == input" {req_* wb_*}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {req_ready wb_ready}] -startpoints_only -only_cells]]
set east [concat \
    [get_fanin -to [get_ports {feed_data* feed_valid}] -startpoints_only -only_cells] \
    [get_fanout -from [get_ports feed_ready] -endpoints_only -only_cells]]
foreach {side cells} [list west $west east $east] {
    set seen {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $register_pins $name] && ![dict exists $seen $name]} {
            puts $output "port $corner $side [dict get $register_pins $name]"
            dict set seen $name 1
        }
    }
}

close $output
puts "clock tree: $corner arrivals written to $::env(CHECK_OUTPUT)"
