proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc inputs_of {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# true where the port's net lies in the combinational fan-in of net within depth cells. The
# search stops at registers, since the read data's registers are themselves set by hresetn
proc reaches_port {net port depth} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq $port} {
        return 1
    }
    set driver [driver_of $net]
    if {$depth == 0 || $driver eq "" || [[$driver getMaster] isSequential]} {
        return 0
    }
    foreach iterm [inputs_of $driver] {
        if {[reaches_port [$iterm getNet] $port [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# free spares of a region: every input on a tie net, the output open
proc free_spares {block region kind} {
    set free {}
    foreach inst [$block getInsts] {
        if {![string match spare_${region}_${kind}_* [$inst getName]]} {
            continue
        }
        set output [output_of $inst]
        if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
            continue
        }
        set tied 1
        foreach iterm [inputs_of $inst] {
            set driver [driver_of [$iterm getNet]]
            if {$driver eq "" || ![string match spare_*_tie_* [$driver getName]]} {
                set tied 0
            }
        }
        if {$tied} {
            lappend free $inst
        }
    }
    return $free
}

# the net of a decode table of eco/word_decode.py that is low on its word
proc word_low_net {block path} {
    set decode_file [open $path]
    gets $decode_file
    set word_net ""
    while {[gets $decode_file line] >= 0} {
        lassign [split $line \t] name polarity
        if {$polarity eq "not_equal"} {
            set word_net [$block findNet $name]
        }
    }
    close $decode_file
    if {$word_net eq "" || $word_net eq "NULL"} {
        error "eco: $path names no net that is low on its word"
    }
    return $word_net
}

# the first gate of more than one input behind a port, through its buffers and inverters, and the
# number of inverters on the way
proc port_gate {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set net [$bterm getNet]
    set inversions 0
    while 1 {
        set gate [driver_of $net]
        if {$gate eq ""} {
            error "eco: [$net getName] on the way to $port has no driver"
        }
        set inputs [inputs_of $gate]
        if {[llength $inputs] != 1} {
            return [list $gate $inversions]
        }
        if {[string match INV* [[$gate getMaster] getName]]} {
            incr inversions
        }
        set net [[lindex $inputs 0] getNet]
    }
}
