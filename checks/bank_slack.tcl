source checks/corner_session.tcl

set output [open $::env(CHECK_OUTPUT) w]
puts $output "meta def $def_file"
puts $output "meta parasitics $parasitics"
puts $output "meta corner $corner"

# macros of each bank, from their instance names
set banks {}
foreach macro [concat [get_cells -filter "ref_name == fakeram7_64x256" *] [get_cells -filter "ref_name == fakeram7_128x64" *]] {
    set name [get_full_name $macro]
    if {[regexp {^element_bank\[(\d+)\]\.u_bank\.slice\[\d+\]\.u_sram\.u_macro$} $name -> bank]} {
        dict lappend banks "element $bank" $macro
    } elseif {[regexp {^scale_bank\[(\d+)\]\.u_bank\.half\[\d+\]\.u_sram\.u_macro$} $name -> bank]} {
        dict lappend banks "scale $bank" $macro
    }
}

# read paths pass the rd_out pins, which start no path of their own
foreach key [lsort [dict keys $banks]] {
    set macros [dict get $banks $key]
    set read [get_pins -of_objects $macros -filter "name =~ rd_out*"]
    set grant [concat [get_pins -of_objects $macros -filter "name =~ addr_in*"] \
        [get_pins -of_objects $macros -filter "name == ce_in"] [get_pins -of_objects $macros -filter "name == we_in"]]
    foreach {path selection} [list read [list -through $read] grant [list -to $grant]] {
        set found [find_timing_paths -path_delay max {*}$selection -group_path_count 1]
        if {[llength $found]} {
            set worst [lindex $found 0]
            puts $output "bank $key $path [llength $macros] [format %.1f [get_property $worst slack]]\
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
        } else {
            puts $output "bank $key $path [llength $macros] none"
        }
    }
}

close $output
puts "bank slack: [dict size $banks] banks written to $::env(CHECK_OUTPUT)"
