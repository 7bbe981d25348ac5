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

# slow corner for setup, fast corner for hold. Cells come before the macros because the
# first library sets the units. The macros have one typical view, read for both corners.
# A view of one corner is written in a session with that corner alone, since with several
# loaded the fast view takes the slow clock-to-output.
set corner_grades {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
    set corner_grades [list $::env(VIEW_CORNER) [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corner_grades]
set lib_dir $platform_dir/lib/NLDM
foreach {corner grade} $corner_grades {
    foreach flavour {LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${grade}_nldm_*.lib*]
            if {[llength $found] != 1} {
                error "expected one $group $flavour $grade library, found [llength $found]"
            }
            read_liberty -corner $corner [lindex $found 0]
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

# the platform's barred cells, scan flops (swapped in by script) and flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

set tap_master TAPCELL_ASAP7_75t_L

# fillers and decaps of both flavours, since a gap beside an slvt cell needs an slvt filler
set filler_masters {}
foreach flavour {L SL} {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_masters ${name}_ASAP7_75t_$flavour
    }
}
set tie_low_master TIELOx1_ASAP7_75t_L
set tie_high_master TIEHIx1_ASAP7_75t_L
set site asap7sc7p5t

# wire parasitics, once the technology is loaded
proc set_layer_parasitics {} {
    source $::platform_dir/setRC.tcl

    # the platform leaves the supply layers without resistance
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # clock wires are estimated on the layer they are routed on
    set_wire_rc -clock -layer M6
}

# the constraints. Where SCAN_ENABLE_FREE is set, scan_en is left free, since its case analysis
# leaves the scan enable tree without a driver slew and repair then misses its slew and load
proc read_constraints {} {
    read_sdc $::sdc_file
    if {[info exists ::env(SCAN_ENABLE_FREE)]} {
        unset_case_analysis [get_ports scan_en]
    }
}

# constraints and settings of a loaded design
proc design_settings {} {
    read_constraints
    set_dont_use $::dont_use
    set_layer_parasitics

    # m1 holds the cell pins and rails, so signals start on m2. Clock wires run on m6 and m7,
    # whose resistance is about half that of m4, to keep the insertion delay from the corner down
    set_routing_layers -signal M2-M7 -clock M6-M7

    # every port keeps its buffer, which repair otherwise takes out where slack allows
    set_opt_config -keep_port_buffers 1
}
