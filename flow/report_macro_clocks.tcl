source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] netlist.tcl]

# one corner a session, on a layout and sign-off's extraction of it
set corner $env(REPORT_CORNER)
set libraries [dict get [list SS $liberty_files TT $typical_liberty_files FF $fast_liberty_files] $corner]
foreach file $libraries {
    read_liberty $file
}
read_db $env(REPORT_DB)
read_spef $env(REPORT_SPEF)
set clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# registers whose outputs reach a macro's inputs through logic alone
proc launching_registers {inst} {
    set found {}
    set seen {}
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending $iterm
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        foreach driver [[$pin getNet] getITerms] {
            set source [$driver getInst]
            if {![$driver isOutputSignal] || [dict exists $seen $source]} continue
            dict set seen $source 1
            if {[is_flop $source]} {
                lappend found $source
            } elseif {![[$source getMaster] isBlock]} {
                foreach input [$source getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending $input
                    }
                }
            }
        }
    }
    return $found
}

proc arrival {pin} {
    with_output_to_variable text { report_arrival -digits 2 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "macro clocks: no arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# each macro's clock pin against the mean of its launching registers
puts "macro clock arrival against its launching registers at $corner (ps, midway between early and late)"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_pin [[$iterm getMTerm] getName]
        }
    }
    if {$clock_pin eq ""} {
        error "macro clocks: [$inst getName] has no clock pin on a clock net"
    }
    set registers [launching_registers $inst]
    set times [lmap register $registers { arrival [get_pins [$register getName]/CLK] }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set macro [arrival [get_pins [$inst getName]/$clock_pin]]
    puts [format "%-48s %4d registers  %6.1f against %6.1f, ahead %5.1f" [$inst getName] [llength $registers] \
        $macro $mean [expr {$mean - $macro}]]
}
