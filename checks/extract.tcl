foreach name {CHECK_DEF CHECK_SPEF} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram7_128x64.lef
read_def $::env(CHECK_DEF)

# an unrouted layout would give a SPEF without wires, which times as if wires were free
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "$::env(CHECK_DEF) has no routed signal wires to extract"
}

# cut resistances of the platform, as the sign-off extracts them. Without them the pattern
# rules' own cuts read the clock insertion about 35 ps later than the sign-off does (run 14).
# setRC.tcl gives them in the units of the first library, and with none read they were taken
# as ohms, so every cut was extracted 1000 times too low (run 15), so a library comes first
set units_library [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*]
if {[llength $units_library] != 1} {
    error "expected one INVBUF LVT SS library, found [llength $units_library]"
}
read_liberty [lindex $units_library 0]
source $platform_dir/setRC.tcl

# the pattern rules hold one process corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
puts "extraction: $::env(CHECK_SPEF)"
