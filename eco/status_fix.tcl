source flow/setup.tcl

foreach name {ECO_IN ECO_OUT ECO_REPORT ECO_DECODE ECO_LAYERS} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
design_settings
set block [ord::get_db_block]
source flow/rail_cuts.tcl
source eco/route_changes.tcl
source eco/netlist.tcl

# the decode of STATUS, word 2, found by its function in the released netlist
set word_net [word_low_net $block $::env(ECO_DECODE)]
puts "status fix: word 2 decode [$word_net getName] (low on word 2)"

# main_reset_seen inverted, low while the fabric sees the main ends closed: the QN of the
# synchronizer's second flip-flop, whose polarity the equivalence proof holds
set seen_flops {}
foreach inst [$block getInsts] {
    if {[string match {u_main_reset_seen.q*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend seen_flops $inst
    }
}
if {[llength $seen_flops] != 1} {
    error "status fix: [llength $seen_flops] flip-flops match u_main_reset_seen.q*, not one"
}
set seen_flop [lindex $seen_flops 0]
set seen_low_iterm [$seen_flop findITerm QN]
if {$seen_low_iterm eq "NULL"} {
    error "status fix: [$seen_flop getName] has no QN"
}
set seen_low_net [$seen_low_iterm getNet]
puts "status fix: main_reset_seen low on [$seen_low_net getName], QN of [$seen_flop getName]"

# back from the port through its buffers and inverters to the gate that applies hresetn & phase_read
set port "ahb_hrdata\[2\]"
lassign [port_gate $block $port] gate inversions
set inputs [inputs_of $gate]
set master [[$gate getMaster] getName]
if {!(([string match NOR2x* $master] && $inversions % 2 == 0) || ([string match OR2x* $master] && $inversions % 2 == 1))} {
    error "status fix: $port comes from $master through $inversions inversions, where a NOR of the inverted data and\
        the inverted gating is expected"
}
set data_iterm ""
foreach iterm $inputs {
    if {![reaches_port [$iterm getNet] hresetn 8]} {
        if {$data_iterm ne ""} {
            error "status fix: neither input of [$gate getName] carries hresetn"
        }
        set data_iterm $iterm
    }
}
if {$data_iterm eq ""} {
    error "status fix: both inputs of [$gate getName] carry hresetn"
}
set data_net [$data_iterm getNet]

set candidates [free_spares $block ahb ao22]
if {![llength $candidates]} {
    error "status fix: no free AO22 spare in the AHB unit"
}

# the spare nearest the data, the decode and the flip-flop together
set best ""
foreach candidate $candidates {
    lassign [centre $candidate] x y
    set distance 0
    foreach source [list [driver_of $data_net] [driver_of $word_net] $seen_flop] {
        lassign [centre $source] source_x source_y
        set distance [expr {$distance + abs($x - $source_x) + abs($y - $source_y)}]
    }
    if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
    }
}
set spare $best
set tie_net [[$spare findITerm A1] getNet]

# the inverted data stays low on word 2 while main_reset_seen is high:
# AO22 = (~data & word_not_2) | (~data & seen_low). Spares and their tie nets are dont_touch
# against repair, which the edit lifts for its own connections
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
foreach {pin net} [list A2 $word_net B2 $seen_low_net] {
    [$spare findITerm $pin] disconnect
    [$spare findITerm $pin] connect $net
}

# the decode and flip-flop nets take their new pins outside the incremental session and without
# a layer range, so that the router keeps their wires and adds only a branch. The other changed
# nets are routed anew below M6
global_route -start_incremental
set new_net [odb::dbNet_create $block eco_status_bit2]
$data_iterm disconnect
$data_iterm connect $new_net
[output_of $spare] connect $new_net
foreach pin {A1 B1} {
    [$spare findITerm $pin] disconnect
    [$spare findITerm $pin] connect $data_net
}
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1
set changed_nets [list $data_net $new_net $tie_net]

set dbu [$block getDbUnitsPerMicron]
lassign [centre $spare] x y
set report [open $::env(ECO_REPORT) w]
puts $report "bit\tgate\tdata_net\tdecode_net\tseen_low_net\tspare\tspare_x_um\tspare_y_um\tnew_net"
puts $report [join [list 2 [$gate getName] [$data_net getName] [$word_net getName] [$seen_low_net getName] [$spare getName] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [$new_net getName]] \t]
close $report
puts "status fix: $port: [$spare getName] keeps [$data_net getName] low on word 2 while [$seen_low_net getName] is low,\
    into [$gate getName]"

foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_net_routing -layers $::env(ECO_LAYERS) [lmap net $changed_nets { $net getName }]
route_changes "status fix"

write_db $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def
