# applies a connection list to the routed base: the cells, their places and
# flavours stay, pins move between nets, and the nets whose pins change lose
# their wires; any line that would do more is refused before anything is
# written
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] metal_wires.tcl]

foreach name {ECO_BASE_DB ECO_BASE_DEF ECO_LIST} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "eco: $name names no file ([setting $name unset])"
    }
}
set base_db $::env(ECO_BASE_DB)
set base_def $::env(ECO_BASE_DEF)
set list_file $::env(ECO_LIST)

foreach file $liberty_files {
    read_liberty $file
}
read_db $base_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the DEF must be the one written with the database
proc sha256 {path} {
    lindex [exec sha256sum $path] 0
}
write_def $build/base_check.def
if {[sha256 $build/base_check.def] ne [sha256 $base_def]} {
    error "eco: $base_def is not the DEF of $base_db"
}
file delete $build/base_check.def

proc is_spare {inst} {
    string match spare_* [$inst getName]
}

proc is_tie {inst} {
    regexp {^TIE(HI|LO)} [[$inst getMaster] getName]
}

proc name_of_net {net} {
    expr {$net eq "NULL" ? "" : [$net getName]}
}

proc pin_names {net} {
    set pins [lmap iterm [$net getITerms] { $iterm getName }]
    lappend pins {*}[lmap bterm [$net getBTerms] { string cat PIN/ [$bterm getName] }]
    lsort $pins
}

proc cell_state {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}

# what a verb that is not a connection would do
proc verb_fault {verb} {
    set verb [string tolower $verb]
    if {[regexp {resize|replace|size|swap|master|flavou?r|vt} $verb]} {
        return "would resize a cell or change its flavour"
    }
    if {[regexp {add|create|insert|new} $verb]} {
        return "would add a cell"
    }
    if {[regexp {remove|delete|destroy} $verb]} {
        return "would remove a cell"
    }
    if {[regexp {move|place|orient|flip|location|origin} $verb]} {
        return "would move a cell"
    }
    return "is not a connection"
}

# the list
set file [open $list_file]
set text [read $file]
close $file
set commands {}
set number 0
foreach line [split $text "\n"] {
    incr number
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words]} {
        lappend commands [list $number {*}$words]
    }
}
if {![llength $commands]} {
    error "eco: $list_file holds no connection"
}

set cells_before [cell_state]
set faults {}
set touched {}
set created {}
set cleared {}
set held_cells {}
set held_nets {}

# each line on the design as the lines before it left it
foreach command $commands {
    set words [lassign $command number verb]
    set where "line $number"
    if {$verb ni {connect disconnect}} {
        lappend faults "$where: '$verb' [verb_fault $verb]; a metal change only connects and disconnects pins"
        continue
    }
    set wanted [expr {$verb eq "connect" ? 3 : 2}]
    if {[llength $words] != $wanted} {
        lappend faults "$where: $verb takes [expr {$verb eq "connect" ? "an instance, a pin and a net" : "an instance and a pin"}]"
        continue
    }
    lassign $words inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        lappend faults "$where: no instance $inst_name; a metal change adds no cell"
        continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        lappend faults "$where: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
        continue
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        lappend faults "$where: $inst_name/$pin_name is a supply pin"
        continue
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && ([$old isSpecial] || [$old getSigType] in {POWER GROUND})} {
        lappend faults "$where: $inst_name/$pin_name is on the supply net [$old getName]"
        continue
    }
    if {[$inst isDoNotTouch]} {
        if {[is_spare $inst]} {
            $inst setDoNotTouch 0
            dict set cleared $inst_name 1
        } elseif {[is_tie $inst]} {
            $inst setDoNotTouch 0
            dict set held_cells $inst_name 1
        } else {
            lappend faults "$where: $inst_name is dont_touch and not a spare"
            continue
        }
    }

    # the spares' tie nets and the revision bit nets are dont_touch; they are
    # released for the edit and held again once it is done
    foreach net [list $old [expr {$verb eq "connect" ? [$block findNet $net_name] : "NULL"}]] {
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            dict set held_nets [$net getName] 1
        }
    }
    set key [$iterm getName]
    if {$verb eq "disconnect"} {
        if {$old eq "NULL"} {
            lappend faults "$where: $inst_name/$pin_name is not connected"
            continue
        }
        if {![dict exists $touched $key]} {
            dict set touched $key [list $inst $iterm [$old getName]]
        }
        $iterm disconnect
        continue
    }
    if {$old ne "NULL"} {
        lappend faults "$where: $inst_name/$pin_name is on [$old getName]; disconnect it first"
        continue
    }
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
        lappend faults "$where: $net_name is a supply net; constants come from tie cells"
        continue
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        dict set created $net_name 1
    }
    if {![dict exists $touched $key]} {
        dict set touched $key [list $inst $iterm ""]
    }
    $iterm connect $net
}

# pins of cells that are not spares may only move from one net to another;
# tie cells may also drive a net or stop driving one
set moved {}
set spares_used {}
dict for {key state} $touched {
    lassign $state inst iterm old
    set new [name_of_net [$iterm getNet]]
    if {$new eq $old} continue
    if {[is_spare $inst]} {
        dict set spares_used [$inst getName] 1
        continue
    }
    if {![is_tie $inst]} {
        if {$old eq ""} {
            lappend faults "$key was open; only spare and tie cells take a new connection"
        } elseif {$new eq ""} {
            lappend faults "$key is left open; a cell that is not a spare may only move a pin between nets"
        }
    }
    lappend moved [list $key $old $new]
}

# a spare in use has every input on a net
foreach name [dict keys $spares_used] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend faults "spare $name: input [[$iterm getMTerm] getName] is left open"
        }
    }
}

# nets whose pins changed: one driver for any load, no clock nets
set changed {}
dict for {key state} $touched {
    lassign $state inst iterm old
    set new [name_of_net [$iterm getNet]]
    if {$new ne $old} {
        foreach name [list $old $new] {
            if {$name ne ""} {
                dict set changed $name 1
            }
        }
    }
}

# nets freed by name are routed again with their pins as they are, to make
# way where a held wire blocks a changed net
set freed {}
foreach name [regexp -all -inline {\S+} [setting ECO_FREE_NETS ""]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        lappend faults "ECO_FREE_NETS: $name is not a signal net"
        continue
    }
    if {![dict exists $changed $name]} {
        dict set changed $name 1
        lappend freed $name
    }
}

set removed {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getName]
        } else {
            lappend loads [$iterm getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers PIN/[$bterm getName]
        } else {
            lappend loads PIN/[$bterm getName]
        }
    }
    if {[$net getSigType] eq "CLOCK"} {
        lappend faults "net $name is a clock net, which the metal route does not take"
    }
    if {[llength $drivers] > 1} {
        lappend faults "net $name would have [llength $drivers] drivers: [join $drivers {, }]"
    } elseif {[llength $loads] && ![llength $drivers]} {
        lappend faults "net $name would have loads and no driver: [join [lrange $loads 0 4] {, }]"
    } elseif {![llength $loads] && ![llength $drivers]} {
        lappend removed $name
    }
    if {[$net isDoNotTouch] && ![dict exists $held_nets $name]} {
        $net setDoNotTouch 0
        dict set cleared $name 1
    }
}

# tie cells and nets released for the edit keep dont_touch, so that a later
# metal change finds them as the base left them
foreach name [dict keys $held_cells] {
    [$block findInst $name] setDoNotTouch 1
}
foreach name [dict keys $held_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

if {[cell_state] ne $cells_before} {
    lappend faults "the cells, their masters or places changed"
}
if {[llength $faults]} {
    puts "eco: $list_file refused, [llength $faults] faults:"
    foreach fault $faults {
        puts "  $fault"
    }
    error "eco: $list_file refused"
}

# the record of the change
proc spare_lines {name touched} {
    set inst [$::block findInst $name]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set functions {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [[$iterm getMTerm] getName]
            set port [lindex [get_lib_pins -quiet */[$master getName]/$pin] 0]
            set function [expr {$port eq "" ? "?" : [get_property $port function]}]
            lappend functions "$pin = $function"
        }
    }
    set lines [list [format "spare %s %s (%s) at %.3f %.3f um %s" $name [$master getName] [join $functions {, }] \
        [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [$inst getOrient]]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set key [$iterm getName]
        set new [name_of_net [$iterm getNet]]
        set old [expr {[dict exists $touched $key] ? [lindex [dict get $touched $key] 2] : $new}]
        lappend lines [format "  %-4s %s -> %s" [[$iterm getMTerm] getName] [expr {$old eq "" ? "open" : $old}] \
            [expr {$new eq "" ? "open" : $new}]]
    }
    return $lines
}

set record {}
foreach name [lsort [dict keys $spares_used]] {
    lappend record {*}[spare_lines $name $touched]
}
foreach move [lsort -index 0 $moved] {
    lassign $move key old new
    lappend record [format "pin %s %s -> %s" $key [expr {$old eq "" ? "open" : $old}] [expr {$new eq "" ? "open" : $new}]]
}
foreach name [lsort [dict keys $created]] {
    lappend record "net $name created"
}
foreach name $removed {
    lappend record "net $name removed, no pin is left on it"
}
foreach name $freed {
    lappend record "net $name freed: routed again with its pins unchanged"
}
foreach name [lsort [dict keys $cleared]] {
    lappend record "dont_touch cleared on $name"
}
set spares_total 0
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        incr spares_total
    }
}
lappend record "spares: [dict size $spares_used] used of $spares_total"
write_lines $build/changes.txt $record
puts [join $record "\n"]

# the nets to route: the base's shapes are kept for the comparison of masks
set routed {}
set shapes {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    foreach shape [net_shapes $net] {
        lappend shapes [join [list $name {*}$shape] "\t"]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {$name in $removed} {
        odb::dbNet_destroy $net
        continue
    }
    lappend routed [join [list $name {*}[pin_names $net]] "\t"]
}
write_lines $build/shapes_base.txt $shapes
write_lines $build/changed_nets.txt [lmap line $routed { lindex [split $line "\t"] 0 }]
write_lines $build/changed_pins.txt $routed
write_lines $build/removed_nets.txt $removed
write_db $build/patched.odb
write_def $build/patched.def
puts "eco: [llength $routed] nets to route again, [llength $removed] removed"
