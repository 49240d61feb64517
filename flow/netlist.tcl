proc is_flop {inst} {
    regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    regexp {^SDF} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc pin_of {inst name} {
    $inst findITerm $name
}

# the input port or the output pin that drives a net
proc driver_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# what drives an input pin, looking through buffers and inverters
proc source_of {iterm} {
    set found [driver_of [$iterm getNet]]
    while {[lindex $found 0] eq "pin"} {
        set inst [[lindex $found 1] getInst]
        if {![is_repeater $inst]} {
            return [list inst $inst]
        }
        set found [driver_of [[$inst getFirstInput] getNet]]
    }
    return $found
}

# the clock port that reaches a register, through clock gates and repeaters
proc clock_of {inst} {
    set found [driver_of [[pin_of $inst CLK] getNet]]
    while {[lindex $found 0] eq "pin"} {
        set gate [[lindex $found 1] getInst]
        set master [[$gate getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set found [driver_of [[pin_of $gate CLK] getNet]]
        } elseif {[is_repeater $gate]} {
            set found [driver_of [[$gate getFirstInput] getNet]]
        } else {
            return ""
        }
    }
    lindex $found 1
}

# first and second stages of every two-flop synchronizer: a register fed
# from an asynchronous pin or from another clock, and the one it feeds
proc synchronizer_stages {asynchronous_ports} {
    set block [ord::get_db_block]
    set first {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        lassign [source_of [pin_of $inst D]] kind what
        if {$kind eq "port" && $what in $asynchronous_ports} {
            lappend first $inst
        } elseif {$kind eq "inst" && [is_flop $what] && [clock_of $what] ne [clock_of $inst]} {
            lappend first $inst
        }
    }
    set second {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        lassign [source_of [pin_of $inst D]] kind what
        if {$kind eq "inst" && $what in $first} {
            lappend second $inst
        }
    }
    list $first $second
}

# a net left without loads, with the repeaters and tie cells that drove
# only it, up to the first other cell
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![is_repeater $inst] && ![regexp {^TIE} [[$inst getMaster] getName]]} return
        set input [$inst getFirstInput]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        if {$upstream ne "NULL"} {
            remove_unloaded $upstream
        }
    }
    odb::dbNet_destroy $net
}
