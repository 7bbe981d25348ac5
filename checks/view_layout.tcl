foreach name {VIEW_ODB VIEW_OUTPUT} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]

set output [open $::env(VIEW_OUTPUT) w]
puts $output "meta layout odb -"
puts $output "block [$block getName]"
puts $output "instances [llength [$block getInsts]]"
puts $output [format "die %.3f %.3f" [expr {double([$die dx]) / $microns}] [expr {double([$die dy]) / $microns}]]
puts $output end
close $output
