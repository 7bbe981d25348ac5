source checks/corner_session.tcl

set paths {read grant}
if {[info exists ::env(CHECK_PATHS)]} {
    set paths $::env(CHECK_PATHS)
}
foreach path $paths {
    if {$path ni {read grant gate_setup gate_hold}} {
        error "CHECK_PATHS names $path, not read, grant, gate_setup or gate_hold"
    }
}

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
        if {$path ni $paths} {
            continue
        }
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

# macro clock gates, each the driver of a macro's clk net
if {"gate_setup" in $paths || "gate_hold" in $paths} {
    foreach key [lsort [dict keys $banks]] {
        set enables {}
        foreach macro [dict get $banks $key] {
            set net [get_nets -of_objects [get_pins -of_objects $macro -filter "name == clk"]]
            set drivers [get_pins -of_objects $net -filter "direction == output"]
            if {[llength $drivers] != 1} {
                puts $output "clock_gate $key [get_full_name $macro] none none"
                continue
            }
            set gate [get_cells -of_objects $drivers]
            set master [get_property $gate ref_name]
            puts $output "clock_gate $key [get_full_name $macro] [get_full_name $drivers] $master"
            if {[string match ICG* $master]} {
                dict set enables [get_full_name $gate] [get_pins -of_objects $gate -filter "name == ENA"]
            }
        }
        set enable_pins [dict values $enables]

        # the worst over every path group, because the paths come grouped rather than sorted
        foreach {check delay} {setup max hold min} {
            if {"gate_$check" ni $paths} {
                continue
            }
            set found {}
            if {[llength $enable_pins]} {
                set found [find_timing_paths -path_delay $delay -to $enable_pins -group_path_count 1]
            }
            if {![llength $found]} {
                puts $output "gate $key $check $corner [dict size $enables] none"
                continue
            }
            set worst [lindex $found 0]
            foreach candidate $found {
                if {[get_property $candidate slack] < [get_property $worst slack]} {
                    set worst $candidate
                }
            }
            puts $output "gate $key $check $corner [dict size $enables] [format %.1f [get_property $worst slack]]\
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
        }
    }
}

close $output
puts "bank slack: [dict size $banks] banks written to $::env(CHECK_OUTPUT)"
