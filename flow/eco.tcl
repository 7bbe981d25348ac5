source flow/setup.tcl

# a part that places spare cells adds them between the shift stage and this one
if {[info exists ::env(SPARE_CELLS)]} {
    read_db $build_dir/7_spares.odb
} else {
    read_db $build_dir/7_shift.odb
}
set ::clock_tree_built 1
design_settings
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set extraction_rules $platform_dir/rcx_patterns.rules

# the routed design's last misses: timing and limits on extracted wires, then router markers
extract_parasitics -for_timing -ext_model_file $extraction_rules
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts "eco: before, setup worst slack [format %.1f $setup_before] ps, hold worst slack [format %.1f $hold_before] ps"

# register clock pins over the aim. The sign-off read 69.3 ps at TT (limit 60) on a gated leaf
# that this stage read at 81.3 ps at SS (run 16), and after larger drivers 65.7 ps on a leaf of 33
# registers spread over 70 um that a BUFx24 drives, read here at 71.7 ps (run 17 trial): on such
# wide leaves the wire sets the slew, which a larger driver does not cure, and the routed tree
# repair undid its round for clk. Where ROUTED_CLOCK_SLEW_PS is set, each leaf with a register
# clock pin over that slew at SS is therefore split: a second buffer beside the far half of its
# registers takes them over, fed from the leaf buffer's own input net, so that their arrival
# keeps its depth. Only the nets touched are routed again.
set leaves {}
if {[info exists ::env(ROUTED_CLOCK_SLEW_PS)]} {
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock] || [get_property $pin slew_max] <= $::env(ROUTED_CLOCK_SLEW_PS)} {
            continue
        }
        dict set leaves [[$iterm getNet] getName] 1
    }
}

# a scan input whose first cell lies far inside reaches the timing model as one lumped
# capacitance, 17.7 fF on scan_in[13], so the model read its hold 7 ps above flat timing, where
# the wire's resistance shields the driver (run 18). Where SCAN_PORT_BUFFERS is set, such a
# port gets a buffer of its own beside the pin.
set scan_ports {}
if {[info exists ::env(SCAN_PORT_BUFFERS)]} {
    foreach bterm [$block getBTerms] {
        if {![string match {scan_in*} [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        set wire [$net getWire]
        if {$wire ne "NULL" && [$wire getLength] > 20000} {
            lappend scan_ports $bterm
        }
    }
}

if {[dict size $leaves] || [llength $scan_ports]} {
    source eco/route_changes.tcl
    remove_fillers
    global_route -start_incremental
    set added {}
    set touched {}
    foreach name [dict keys $leaves] {
        set net [$block findNet $name]
        set driver [[$net getFirstOutput] getInst]
        set feed [[$driver findITerm A] getNet]
        if {$feed eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "eco: leaf $name is over the clock slew aim, and its driver [$driver getName] is no buffer"
        }
        lassign [$driver getLocation] driver_x driver_y
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }

        # the registers are cut in two across the longer side of their box, so that each half
        # spans half the wire, and the half away from the driver goes to the new buffer
        set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
        set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
        set sinks [lsort -integer -index $axis $sinks]
        set half [expr {[llength $sinks] / 2}]
        set low [lrange $sinks 0 [expr {$half - 1}]]
        set high [lrange $sinks $half end]
        set cut [lindex $high 0 $axis]
        set driver_side [expr {$axis == 1 ? $driver_x : $driver_y}]
        set far [expr {$driver_side < $cut ? $high : $low}]
        set sum_x 0
        set sum_y 0
        foreach sink $far {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        set split [odb::dbInst_create $block [$driver getMaster] ${name}_split]
        set split_net [odb::dbNet_create $block ${name}_far]
        $split_net setSigType CLOCK
        [$split findITerm A] connect $feed
        [$split findITerm Y] connect $split_net
        foreach sink $far {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $split_net
        }
        $split setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $split setPlacementStatus PLACED
        dict set added [$split getName] 1
        foreach touched_net [list $net $split_net $feed] {
            dict set touched [$touched_net getName] $touched_net
        }
        puts "eco: leaf $name of [llength $sinks] sinks split, [llength $far] to [$split getName]"
    }

    # scan input buffers
    set core [$block getCoreArea]
    set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    foreach bterm $scan_ports {
        set net [$bterm getNet]
        regexp {\[(\d+)\]} [$bterm getName] -> index
        set buffer [odb::dbInst_create $block $port_master scan_in_buffer_$index]
        set buffered_net [odb::dbNet_create $block scan_in_net_$index]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $buffered_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered_net
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - [$port_master getWidth], [$pin_box xMin]))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$port_master getHeight], [$pin_box yMin]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set added [$buffer getName] 1
        dict set touched [$net getName] $net
        dict set touched [$buffered_net getName] $buffered_net
        puts "eco: [$bterm getName] buffered at the pin, [format %.1f [expr {[[$net getWire] getLength] / 1000.0}]] um of wire behind it"
    }

    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_connect
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_changes "eco clock and scan inputs"
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    puts "eco: [dict size $leaves] clock leaves split, [llength $scan_ports] scan inputs buffered, setup worst slack\
        [format %.1f [worst_slack -max]] ps, hold worst slack [format %.1f [worst_slack -min]] ps"

    # the split leaves move their registers' arrival a little, which takes hold from some chain
    # links. The sign-off read hold at FF 10.5 ps below this stage's figure (run 16), so hold aims
    # at 15 ps
    if {[worst_slack -min] < 15.0} {
        repair_routed_timing -extract_args "-ext_model_file $extraction_rules" -hold_margin 15 \
            -design_args "-slew_margin 20 -cap_margin 10"
    }
    filler_placement $filler_masters
    global_connect
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    set setup_before [worst_slack -max]
    set hold_before [worst_slack -min]
    puts "eco: after the clock repair, setup worst slack [format %.1f $setup_before] ps, hold worst slack [format %.1f $hold_before] ps"
}

if {$setup_before < 0 || $hold_before < 0} {
    remove_fillers
    repair_routed_timing -extract_args "-ext_model_file $extraction_rules" -more_rounds -all_gains
    filler_placement $filler_masters
    global_connect
}
set markers [finish_route]

set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $reports/8_eco_drc.rpt -verbose 0
set markers_file [open $reports/8_eco_drc.rpt]
set drc_count [regexp -all -line {^violation type:} [read $markers_file]]
close $markers_file
check_placement -verbose

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "check: [llength $unrouted] unrouted nets[expr {[llength $unrouted] ? ", first [lindex $unrouted 0]" : ""}]"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/8_eco.odb

# the figures below take scan_en held low as the sign-off's func mode does, where the repair
# stages left it free
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# constraint gaps. Unloaded input ports (reserved request bits, unused write data bits), pins
# held by a tie cell and the rst_n synchronizer's input, which a set_max_delay alone bounds,
# have no clocked path and are counted apart.
check_setup -verbose > $reports/8_eco_check_setup.rpt
set gaps [open $reports/8_eco_check_setup.rpt]
set section ""
set unconstrained {}
set unloaded 0
set tied 0
set bounded 0
while {[gets $gaps line] >= 0} {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
        continue
    }
    if {$section ne "unconstrained endpoints" || ![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        if {[llength [[$bterm getNet] getITerms]] == 0} {
            incr unloaded
            continue
        }
    } else {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL"} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                incr tied
                continue
            }
        }
    }
    set paths [find_timing_paths -path_delay max -to [get_pins $name]]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e29} {
        incr bounded
        continue
    }
    lappend unconstrained $name
}
close $gaps
puts "check: [llength $unconstrained] unconstrained endpoints ($unloaded unloaded input ports, $tied tied pins and $bounded pins bounded by set_max_delay alone apart)[expr {[llength $unconstrained] ? ", first [lindex $unconstrained 0]" : ""}]"

extract_parasitics -for_timing -ext_model_file $extraction_rules
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/8_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $reports/8_eco_hold.rpt
puts "timing: setup wns [format %.1f [expr {min(0, [worst_slack -max])}]] ps, tns [format %.1f [total_negative_slack -max]] ps,\
    hold worst slack [format %.1f [worst_slack -min]] ps (extracted)"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_eco_limits.rpt
puts "check: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count] limit violations"
puts "check: $drc_count router violations, $wiring_faults wiring faults, $markers markers left"
