foreach name {CHECK_DEF CHECK_CORNER} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
set def_file $::env(CHECK_DEF)
set corner $::env(CHECK_CORNER)
if {$corner ni {SS TT FF}} {
    error "corner $corner is not one of SS, TT and FF"
}
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set sdc_file constraints/func.sdc
if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
}

# kit views
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
set macro_masters {fakeram7_64x256 fakeram7_128x64}
foreach master $macro_masters {
    read_lef $lef_dir/$master.lef
}

# cell libraries of the corner. The fakeram views exist at the typical corner only and are
# read unchanged at every corner, so macro timing is typical everywhere.
set lib_dir $platform_dir/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one $group $flavour $corner library, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

if {![file isfile $def_file]} {
    error "$def_file is missing"
}
read_def $def_file

# parasitics
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "extracted from [file tail $::env(CHECK_SPEF)]"
} else {
    # an unrouted layout is estimated from placement, with clock wires on the layer the tree
    # was built for, because the platform's averaged clock wire is four times as resistive
    set clock_layer M6
    if {[info exists ::env(CHECK_CLOCK_LAYER)]} {
        set clock_layer $::env(CHECK_CLOCK_LAYER)
    }
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement with clock wires on $clock_layer"
}

# func mode with the tree in place
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
