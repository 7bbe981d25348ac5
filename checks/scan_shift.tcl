source flow/setup.tcl

read_db $build_dir/4_scan.odb

# taps and fill have no function and no model
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP} && [$master getName] ni $physical} {
        lappend physical [$master getName]
    }
}

set netlist $build_dir/scan_shift/$design.v
if {[info exists ::env(SCAN_NETLIST)]} {
    set netlist $::env(SCAN_NETLIST)
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "scan netlist: $netlist without [join $physical {, }]"
