source flow/setup.tcl

foreach name {ECO_IN ECO_OUT ECO_REPORT ECO_DECODE ECO_ID_BITS ECO_LAYERS} {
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

# the decode of word 0, found by its function in the released netlist
set word_net [word_low_net $block $::env(ECO_DECODE)]
puts "id fix: word 0 decode [$word_net getName] (low on word 0)"

set edits {}
set report [open $::env(ECO_REPORT) w]
puts $report "bit\tgate\tdata_net\tspare\tspare_x_um\tspare_y_um\tnew_net"
set dbu [$block getDbUnitsPerMicron]

foreach bit $::env(ECO_ID_BITS) {
    set port "ahb_hrdata\[$bit\]"

    # back from the port through its buffers and inverters to the gate that applies hresetn & phase_read
    lassign [port_gate $block $port] gate inversions
    set inputs [inputs_of $gate]
    set master [[$gate getMaster] getName]
    if {![string match OR2x* $master] || $inversions % 2 != 1} {
        error "id fix: $port comes from $master through $inversions inversions, where an OR2 of the inverted data and\
            the inverted gating is expected"
    }
    set data_iterm ""
    foreach iterm $inputs {
        if {![reaches_port [$iterm getNet] hresetn 8]} {
            if {$data_iterm ne ""} {
                error "id fix: neither input of [$gate getName] carries hresetn"
            }
            set data_iterm $iterm
        }
    }
    if {$data_iterm eq ""} {
        error "id fix: both inputs of [$gate getName] carry hresetn"
    }
    set data_net [$data_iterm getNet]

    # the inverted data ANDed with the word-0 decode, by an AO22 with its second pair tied low
    set candidates [free_spares $block ahb ao22]
    if {![llength $candidates]} {
        error "id fix: no free AO22 spare in the AHB unit"
    }
    lassign [centre [driver_of $data_net]] data_x data_y
    lassign [centre [driver_of $word_net]] word_x word_y
    set best ""
    foreach candidate $candidates {
        lassign [centre $candidate] x y
        set distance [expr {abs($x - $data_x) + abs($y - $data_y) + abs($x - $word_x) + abs($y - $word_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    set spare $best
    set tie_net [[$spare findITerm A1] getNet]

    # spares and their tie nets are dont_touch against repair, which the edit lifts for its own connections
    $spare setDoNotTouch 0
    $tie_net setDoNotTouch 0
    [$spare findITerm A2] disconnect
    [$spare findITerm A2] connect $word_net
    lappend edits [list $bit $port $gate $data_iterm $spare $tie_net]
}

# the decode net takes its new pin outside the incremental session and without a layer range, so
# that the router keeps its wire, which reaches M6, and adds only a branch. The other changed nets
# are routed anew below M6
global_route -start_incremental
set changed_nets {}
foreach edit $edits {
    lassign $edit bit port gate data_iterm spare tie_net
    set data_net [$data_iterm getNet]
    set new_net [odb::dbNet_create $block eco_id_bit$bit]
    $data_iterm disconnect
    $data_iterm connect $new_net
    [output_of $spare] connect $new_net
    [$spare findITerm A1] disconnect
    [$spare findITerm A1] connect $data_net
    $spare setDoNotTouch 1
    $tie_net setDoNotTouch 1
    lappend changed_nets $data_net $new_net $tie_net

    lassign [centre $spare] x y
    puts $report [join [list $bit [$gate getName] [$data_net getName] [$spare getName] [format %.3f [expr {double($x) / $dbu}]] \
        [format %.3f [expr {double($y) / $dbu}]] [$new_net getName]] \t]
    puts "id fix: $port: [$spare getName] ANDs [$data_net getName] with [$word_net getName] into [$gate getName]"
}
close $report

set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_net_routing -layers $::env(ECO_LAYERS) [lmap net $changed_nets { $net getName }]
route_changes "id fix"

write_db $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def
