foreach name {DESIGN BUILD_DIR PLATFORM_DIR THREADS} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

set netlist $build_dir/synth/$design.v
set sdc_file constraints/func.sdc
if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
}

# kit views
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_64x256 fakeram7_128x64}
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

# slow corner, cells before the macros because the first library sets the units
set lib_dir $platform_dir/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one $group $flavour SS library, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

# the platform's barred cells, scan flops (swapped in by script) and flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

set tap_master TAPCELL_ASAP7_75t_L
set tie_low_master TIELOx1_ASAP7_75t_L
set tie_high_master TIEHIx1_ASAP7_75t_L
set site asap7sc7p5t

# wire parasitics, once the technology is loaded
proc set_layer_parasitics {} {
    source $::platform_dir/setRC.tcl

    # the platform leaves the supply layers without resistance
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # clock wires go on M5 rather than the platform's average
    set_wire_rc -clock -layer M5
}

# constraints and settings of a loaded design
proc design_settings {} {
    read_sdc $::sdc_file
    set_dont_use $::dont_use
    set_layer_parasitics

    # m1 holds the cell pins and rails, so signals start on m2
    set_routing_layers -signal M2-M7 -clock M4-M7
}
