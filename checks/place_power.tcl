# Power at TT of a placed (or later) layout with the workload's switching activity, split into the
# shares of checks/power_shares.py. Run from the repository root by the place-and-route tool, or by
# openroad for a DEF, normally through checks/place_power.py:
#
#   POWER_DB=build/lillebaelt_oc_lp/3_place.odb POWER_ACTIVITY=.../activity.vcd \
#   POWER_MACRO_MW="fakeram7_64x256 3.0 fakeram7_128x64 1.5" CLK_PERIOD_PS=952 \
#   the place-and-route tool, -exit -no_splash -threads 4 checks/place_power.tcl
#
# POWER_DB        the layout: an .odb of the flow (read_db) or a DEF (read with the kit's LEF)
# POWER_ACTIVITY  the workload's activity, a VCD (read_vcd) or a SAIF (read_saif), of a simulation of
#                 the synthesized netlist whose instance names the layout keeps
# POWER_SCOPE     the design's scope in that file (lillebaelt_oc_tb/dut)
# POWER_MACRO_MW  the limits' fixed power of each macro master in mW ([power] macro_mw), as pairs
# POWER_MACRO_CLOCK_ENERGY  each macro master's clock pin and its Liberty energy per edge in joules
#                 (the mean of rise_power and fall_power), as triples; checks/place_power.py reads
#                 them from the macros' Liberty as checks/power_shares.py does
# POWER_MIN_ANNOTATED  least share of the signal pins of the netlist's cells that the activity must
#                 reach (0.9): buffers, inverters and scan inputs aside, which layout adds
# POWER_TABLE     a TSV of the shares is written there, if set
# CLK_PERIOD_PS   the main clock period, which constraints/func.sdc takes
# PLATFORM_DIR    the kit (or FLOW_HOME/platforms/asap7)
#
# Lines for make to grep, each "place_power: NAME VALUE":
#   place_power: annotated_pins A of B (P%) ... pins of the netlist's cells that the activity reached
#   place_power: all_pins A of B (P%) ...       all signal pins, those that take a propagated activity too
#   place_power: <share>_mw V                   each share, then total_mw
#
# The shares are those of checks/power_shares.py: the macro adder of the limits, the macros' clock
# pins, their other pins, the clock tree (standard cells one of whose outputs carries a clock: the
# clock gates and, once the tree is built, its buffers), the registers (all_registers -cells), the
# logic (the rest), and the leakage of everything. Dynamic shares are internal plus switching power.
# A macro's clock pin share is the Liberty's energy per edge of that pin times the pin's density, as the
# sign-off's power run computes it (checks/power_shares.py); where the density came from the file it is
# checked against the timer: the macro's internal power less what it draws with that density at 0.
#
# Before the clock tree the clock nets are ideal: clk runs from its port buffer (or the port) straight
# to every register, so the tree's buffers are missing, and the switching power of a net driven by a
# port is charged to no cell. The placed estimate therefore lacks most of the clock tree's share (the
# sign-off puts it at 5.9 mW for release 1.1). The macros have a typical view only: every share that
# holds macro power, and so the total, is an estimate.
#
# The script fails (exit 1) when it cannot run: a missing variable, file or library, an activity file
# that is missing, empty or reaches too few pins, or powers that do not add up.

proc place_power_main {} {
    foreach name {POWER_DB POWER_ACTIVITY POWER_MACRO_MW CLK_PERIOD_PS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "environment variable $name is not set"
        }
    }
    set db_file $::env(POWER_DB)
    set activity $::env(POWER_ACTIVITY)
    set scope lillebaelt_oc_tb/dut
    if {[info exists ::env(POWER_SCOPE)]} {
        set scope $::env(POWER_SCOPE)
    }
    set min_annotated 0.9
    if {[info exists ::env(POWER_MIN_ANNOTATED)]} {
        set min_annotated $::env(POWER_MIN_ANNOTATED)
    }
    if {![string is double -strict $min_annotated] || $min_annotated <= 0 || $min_annotated > 1} {
        error "POWER_MIN_ANNOTATED is $min_annotated, not a share above 0 and at most 1"
    }
    set clock_energy {}
    if {![info exists ::env(POWER_MACRO_CLOCK_ENERGY)] || $::env(POWER_MACRO_CLOCK_ENERGY) eq ""} {
        error "environment variable POWER_MACRO_CLOCK_ENERGY is not set"
    }
    if {[llength $::env(POWER_MACRO_CLOCK_ENERGY)] % 3} {
        error "POWER_MACRO_CLOCK_ENERGY is not triples of a macro master, its clock pin and joules per edge"
    }
    foreach {master pin joules} $::env(POWER_MACRO_CLOCK_ENERGY) {
        if {![string is double -strict $joules] || $joules <= 0} {
            error "POWER_MACRO_CLOCK_ENERGY gives $master $pin $joules, not an energy in joules"
        }
        dict set clock_energy "$master $pin" $joules
    }
    set macro_mw $::env(POWER_MACRO_MW)
    if {[llength $macro_mw] % 2 || ![llength $macro_mw]} {
        error "POWER_MACRO_MW is not pairs of a macro master and its mW: $macro_mw"
    }
    dict for {master mw} $macro_mw {
        if {![string is double -strict $mw] || $mw < 0} {
            error "POWER_MACRO_MW gives $master $mw, not a power in mW"
        }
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

    # the activity first, so that a missing one fails before the layout is loaded
    if {![file isfile $activity] || [file size $activity] == 0} {
        error "the activity file $activity is missing or empty"
    }
    switch -glob -- [string tolower $activity] {
        *.vcd { set reader read_vcd }
        *.saif { set reader read_saif }
        default { error "the activity file $activity is neither a .vcd nor a .saif" }
    }
    if {![file isfile $db_file]} {
        error "the layout $db_file is missing"
    }

    # TT libraries of both flavours that the flow uses, then the macros' typical views, as in
    # flow/setup.tcl with VIEW_CORNER=typical. The first library sets the units (ps, fF).
    set lib_dir $platform_dir/lib/NLDM
    foreach flavour {LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
            if {[llength $found] != 1} {
                error "expected one $group $flavour TT library in $lib_dir, found [llength $found]"
            }
            read_liberty [lindex $found 0]
        }
    }
    dict for {master mw} $macro_mw {
        if {![file isfile $lib_dir/$master.lib]} {
            error "no Liberty $lib_dir/$master.lib for the macro $master"
        }
        read_liberty $lib_dir/$master.lib
    }

    if {[string match *.odb $db_file]} {
        read_db $db_file
    } else {
        set lef_dir $platform_dir/lef
        read_lef $lef_dir/asap7_tech_1x_201209.lef
        read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
        read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
        dict for {master mw} $macro_mw {
            read_lef $lef_dir/$master.lef
        }
        read_def $db_file
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$db_file holds no design"
    }
    read_sdc $sdc_file

    # wires from placement, clock wires on the layer that the tree is built on (checks/corner_session.tcl)
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement

    $reader -scope $scope $activity

    # every macro of the layout must have its adder
    foreach db_inst [$block getInsts] {
        set master [[$db_inst getMaster] getName]
        if {[[$db_inst getMaster] isBlock] && ![dict exists $macro_mw $master]} {
            error "the macro [$db_inst getName] is a $master, for which POWER_MACRO_MW gives no power"
        }
    }

    # The activity must reach the cells of the synthesized netlist. Buffers and inverters are left out
    # of that count, since repair and the clock tree add them (about 36,000 in release 1.1's routed
    # layout), and so are the scan inputs SE and SI, which the synthesized netlist lacks. A pin takes
    # its activity from the file (origin vcd or saif), or from its clock where it lies on a clock net
    # that no gate follows (origin clock, at two edges per period). Every other pin, the added ones
    # included, takes the activity that the timer propagates from its drivers.
    # The clock tree is the cells one of whose outputs carries a clock (the sign-off's clock group).
    set scene [sta::cmd_scene]
    set instances {}
    set macro_instances {}
    set clock_cells {}
    set pins 0
    set reached 0
    set counted 0
    set counted_reached 0
    foreach inst [sta::network_leaf_instances] {
        set name [get_full_name $inst]
        set ref [get_property $inst ref_name]
        set macro [dict exists $macro_mw $ref]
        if {[$inst liberty_cell] eq "NULL"} {
            if {$macro || [llength [get_pins -quiet -of_objects $inst -filter "direction == output"]]} {
                error "$name ($ref) has no timing view"
            }
            continue
        }
        lappend instances $inst
        if {$macro} {
            lappend macro_instances $inst
        }
        set added [regexp {^(BUF|INV|HB[0-9]|CKINV)} $ref]
        set scan [regexp {^SDF} $ref]
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
                continue
            }
            incr pins
            set from_file [expr {[lindex [get_property $pin activity] 2] in {vcd saif user clock}}]
            incr reached $from_file
            if {!$added && !($scan && [get_property $pin lib_pin_name] in {SE SI})} {
                incr counted
                incr counted_reached $from_file
            }
            if {!$macro && [get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
                dict set clock_cells $name 1
            }
        }
    }
    if {!$counted} {
        error "$db_file has no signal pins on cells with a timing view"
    }
    set share [expr {double($counted_reached) / $counted}]
    puts [format "place_power: annotated_pins %d of %d (%.1f%%) of the netlist's cells, buffers, inverters and scan inputs aside" \
        $counted_reached $counted [expr {100 * $share}]]
    puts [format "place_power: all_pins %d of %d (%.1f%%) from the file or a clock, the rest propagated" \
        $reached $pins [expr {100.0 * $reached / $pins}]]
    if {$share < $min_annotated} {
        error [format "%s reaches %d of %d signal pins of the netlist's cells (%.1f%%), under the %.0f%% required: wrong file, scope or netlist?" \
            $activity $counted_reached $counted [expr {100 * $share}] [expr {100 * $min_annotated}]]
    }
    if {![llength $macro_instances]} {
        error "$db_file holds no macro of [dict keys $macro_mw]"
    }
    set registers {}
    foreach inst [all_registers -cells] {
        dict set registers [get_full_name $inst] 1
    }

    # the macros' clock pins: the macro's inputs that carry a clock, each with the activity it has
    set clock_pins {}
    foreach inst $macro_instances {
        set found 0
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            if {[llength [get_property $pin clocks]]} {
                set activity_now [get_property $pin activity]
                if {[lindex $activity_now 2] ni {vcd saif user clock}} {
                    error "the activity does not reach the macro clock pin [get_full_name $pin] ($activity_now)"
                }
                set key "[get_property $inst ref_name] [get_property $pin lib_pin_name]"
                if {![dict exists $clock_energy $key]} {
                    error "POWER_MACRO_CLOCK_ENERGY gives no energy for the clock pin $key"
                }
                lappend clock_pins $pin [lindex $activity_now 0] [lindex $activity_now 1] [lindex $activity_now 2] \
                    [dict get $clock_energy $key]
                incr found
            }
        }
        if {$found != 1} {
            error "[get_full_name $inst] has $found input pins that carry a clock, not one"
        }
    }

    set sums [dict create adder 0.0 clock_pins 0.0 other_pins 0.0 clock_tree 0.0 registers 0.0 logic 0.0 leakage 0.0]
    set counts [dict create macros 0 clock_tree 0 registers 0 logic 0]
    set macro_internal {}
    foreach inst $instances {
        lassign [sta::instance_power $inst $scene] internal switching leakage total
        dict set sums leakage [expr {[dict get $sums leakage] + $leakage}]
        set name [get_full_name $inst]
        if {[dict exists $macro_mw [get_property $inst ref_name]]} {
            dict set macro_internal $name $internal
            dict set sums other_pins [expr {[dict get $sums other_pins] + $internal + $switching}]
            dict set sums adder [expr {[dict get $sums adder] + 1e-3 * [dict get $macro_mw [get_property $inst ref_name]]}]
            dict incr counts macros
        } else {
            if {[dict exists $clock_cells $name]} {
                set key clock_tree
            } elseif {[dict exists $registers $name]} {
                set key registers
            } else {
                set key logic
            }
            dict set sums $key [expr {[dict get $sums $key] + $internal + $switching}]
            dict incr counts $key
        }
    }

    # the clock pins' internal power: the Liberty's energy per edge times the pin's density. Where the
    # density came from the file (a gated clock), the timer's own figure, the macro's internal power
    # less what it draws with that density set to 0, must agree (checked at the end). A pin on an
    # ungated clock net keeps the clock's activity whatever is set, so it is not checked so.
    set clock_w 0.0
    set checked {}
    foreach {pin density duty origin energy} $clock_pins {
        set clock_w [expr {$clock_w + $energy * $density}]
        if {$origin ne "clock"} {
            lappend checked $pin $density $duty $energy
        }
    }
    dict set sums clock_pins $clock_w
    dict set sums other_pins [expr {[dict get $sums other_pins] - $clock_w}]

    # the design's own total must be the sum of the instances
    set design [sta::design_power $scene]
    set design_w [lindex $design 3]
    set instance_w 0.0
    foreach key {clock_pins other_pins clock_tree registers logic leakage} {
        set instance_w [expr {$instance_w + [dict get $sums $key]}]
    }
    if {abs($design_w - $instance_w) > 1e-4} {
        error [format "the instances add up to %.3f mW, the design's power is %.3f mW" [expr {1e3 * $instance_w}] [expr {1e3 * $design_w}]]
    }

    # the timer's own figure for the clock pins whose density came from the file, last, since it
    # leaves those pins at density 0
    foreach {pin density duty energy} $checked {
        set_power_activity -pins $pin -density 0 -duty $duty
    }
    foreach {pin density duty energy} $checked {
        set inst [$pin instance]
        set timer_w [expr {[dict get $macro_internal [get_full_name $inst]] - [lindex [sta::instance_power $inst $scene] 0]}]
        set liberty_w [expr {$energy * $density}]
        if {abs($timer_w - $liberty_w) > 0.01 * $liberty_w + 1e-9} {
            error "the clock pin [get_full_name $pin] draws $timer_w W by the timer, $liberty_w W by its Liberty energy"
        }
    }
    set pins_all [expr {[llength $clock_pins] / 5}]
    set pins_file [expr {[llength $checked] / 4}]
    puts [format "place_power: macro_clock_pins %d: %d with the file's activity, each within 1%% of the timer's figure, %d on ungated clock nets" \
        $pins_all $pins_file [expr {$pins_all - $pins_file}]]

    set densities [lmap {pin density duty origin energy} $clock_pins { set density }]
    set energies [lsort -unique [lmap {pin density duty origin energy} $clock_pins { format %.4g [expr {$energy * 1e12}] }]]
    puts [format "place_power: macros %d, clock tree cells %d, registers %d, logic cells %d" [dict get $counts macros] \
        [dict get $counts clock_tree] [dict get $counts registers] [dict get $counts logic]]
    puts [format "place_power: macro_clock_density %.5g to %.5g per second" [tcl::mathfunc::min {*}$densities] [tcl::mathfunc::max {*}$densities]]
    puts "place_power: macro_clock_energy_pj $energies"
    puts [format "place_power: design_power_mw %.3f (timer, without the adder)" [expr {1e3 * $design_w}]]

    set rows {
        macro_adder adder "the limits' fixed power per macro" no
        macro_clock_pins clock_pins "internal power of the macros' clock pins" yes
        macro_other_pins other_pins "macros' other pins: internal power and the switching power of their outputs" yes
        clock_tree clock_tree "cells with an output carrying a clock (gates; the tree's buffers once built), dynamic" no
        registers registers "flip-flops and latches, dynamic" no
        logic logic "all other standard cells, dynamic" no
        leakage leakage "leakage of every cell and macro" yes
    }
    set total 0.0
    foreach {share key what estimate} $rows {
        set total [expr {$total + 1e3 * [dict get $sums $key]}]
    }
    set table {}
    foreach {share key what estimate} $rows {
        set mw [expr {1e3 * [dict get $sums $key]}]
        puts [format "place_power: %s_mw %.3f" $share $mw]
        lappend table [list $share $mw $estimate $what]
    }
    puts [format "place_power: total_mw %.3f" $total]
    lappend table [list total $total yes "the sum of the shares"]
    if {[info exists ::env(POWER_TABLE)] && $::env(POWER_TABLE) ne ""} {
        set out [open $::env(POWER_TABLE) w]
        puts $out "# power at TT, $db_file, activity [file tail $activity] under $scope, estimated from placement"
        puts $out "share\tmw\tpercent\testimate\tnote"
        foreach row $table {
            lassign $row share mw estimate what
            puts $out [format "%s\t%.3f\t%.2f\t%s\t%s" $share $mw [expr {100 * $mw / $total}] $estimate $what]
        }
        close $out
    }
}

if {[catch place_power_main message]} {
    puts "place_power: FAIL $message"
    exit 1
}
puts "place_power: done"
