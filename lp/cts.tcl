# release 1.2's clock tree: that of flow/cts.tcl, then larger cells on the latest register branches.
# The tree builder balances the registers to the macros behind their gates, and its estimate puts
# the outer-row macros, whose gate drives 50 um of channel wire, 59 ps after their routed arrival
# where the registers come 42 ps after theirs (run 27). The tree it builds is therefore 15 to 20 ps
# later than the routed macros need, and the latest routed pins are registers on the collector
# slot and feed gates' branches. Here the clock cells above the latest registers are tried a size
# larger, judged on the registers alone, and a cell is kept if it brings the latest register
# forward, or leaves it and takes registers out of the last 5 ps.
source flow/cts.tcl

set larger [dict create {*}{
    BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
    BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
    ICGx1_ASAP7_75t_SL ICGx3_ASAP7_75t_SL
    ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL
    ICGx3_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
}]
set macro_masters {fakeram7_64x256 fakeram7_128x64}

set register_pins {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
        lappend register_pins $pin
    }
}

# latest register arrival and the registers within 5 ps of it, among the given clock pins
proc register_late {pins} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        if {$late ne ""} {
            lappend arrivals [list $late $pin]
        }
    }
    set arrivals [lsort -real -decreasing -index 0 $arrivals]
    set latest [lindex $arrivals 0 0]
    set close 0
    foreach arrival $arrivals {
        if {[lindex $arrival 0] < $latest - 5.0} {
            break
        }
        incr close
    }
    return [list $latest $close $arrivals]
}

proc driver_of {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

lassign [register_late $register_pins] latest close arrivals
puts [format "clock sizing: latest register %.1f ps, %d within 5 ps of it, before" $latest $close]
for {set round 0} {$round < 6} {incr round} {
    set chosen {}
    set watched {}
    foreach arrival $arrivals {
        if {[lindex $arrival 0] < $latest - 30.0} {
            break
        }
        lappend watched [lindex $arrival 1]
        if {[lindex $arrival 0] < $latest - 20.0} {
            continue
        }
        regexp {^(.*)/([^/]+)$} [get_full_name [lindex $arrival 1]] -> inst_name pin_name
        for {set level 0} {$level < 5} {incr level} {
            set driver [driver_of $inst_name $pin_name]
            if {$driver eq "NULL" || [$driver isDoNotTouch]} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[dict exists $larger $master]} {
                dict set chosen [$driver getName] $master
            }
            set inst_name [$driver getName]
            set pin_name [expr {[string match ICG* $master] ? "CLK" : "A"}]
        }
    }

    set start $latest
    set kept 0
    dict for {name master} $chosen {
        set inst [$block findInst $name]
        $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
        lassign [register_late $watched] sized_latest sized_close
        if {$sized_latest < $latest - 0.2 || ($sized_latest < $latest + 0.2 && $sized_close < $close)} {
            set latest $sized_latest
            set close $sized_close
            incr kept
        } else {
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }
    detailed_placement
    lassign [register_late $register_pins] latest close arrivals
    puts [format "clock sizing: round %d, %d of %d cells a size larger, latest register %.1f -> %.1f ps, %d within 5 ps of it" \
        $round $kept [dict size $chosen] $start $latest $close]
    if {$kept == 0} {
        break
    }
}
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

write_db $build_dir/5_cts.odb
estimate_parasitics -placement
report_clock_latency > $reports/5_cts_latency.rpt
puts "timing: setup wns [format %.1f [expr {min(0, [worst_slack -max])}]] ps, tns [format %.1f [total_negative_slack -max]] ps,\
    hold worst slack [format %.1f [worst_slack -min]] ps (propagated clocks, after the register branch sizing)"
