set block [ord::get_db_block]
set db [ord::get_db]

# the chains are stitched after global placement, so every SI waits on one tie-low net
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $tie_low_master]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
        lappend plain_flops $inst
    }
}

# replace each plain flop by the scan flop of the same drive and flavour, keeping its name
set swapped 0
foreach inst $plain_flops {
    set master_name [[$inst getMaster] getName]
    regsub {^DFFHQN} $master_name SDFH scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan flop $scan_name for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr swapped
}

# resizing and buffering would only undo the tie, so it is left alone until stitching
$tie_net setDoNotTouch 1
$tie setDoNotTouch 1

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx} [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    error "$left plain flops left after the scan swap"
}
puts "scan swap: $swapped flops now SDFH, SI on scan_tie_low, SE on scan_en"
