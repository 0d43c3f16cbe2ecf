# Metal-only change from a change file

source $::env(FLOW_DIR)/eco1_common.tcl
set ::new_cells {}
set ::lifted {}
set change_file $::env(ECO_CHANGE)
record "metal-only change [file tail $change_file] on [file tail $::env(ECO_IN)]"
set ::edit_state [cell_state]

# Resolve a pin written as reg:NAME/PIN or NAME/PIN
proc change_pin {text} {
    if {![regexp {^(reg:)?(.+)/([A-Z_0-9]+)$} $text -> register name pin]} {
        eco_fail "cannot read pin $text"
    }
    if {$register ne ""} {
        set inst [find_register $name]
    } else {
        set inst [find_inst [db_name $name]]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "[$inst getName] has no pin $pin"
    }
    return $iterm
}

# Disconnect a pin from its net
# A pin may only leave a net that a tie cell drives, or a net that the change
# file has named, such as the input of a register that a spare gate now
# drives.
proc leave_net {iterm named} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    set tied 0
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied && [lsearch -exact $named $net] < 0} {
        eco_fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on [$net getName], which is neither tied nor named"
    }
    $iterm disconnect
}

# Nets with wiring on the held masks
# A change may not take pins off such a net or add pins to it, since its
# wiring would then be routed anew. The clock leaves that a change can take
# are those without such wiring.
set stream [open $::env(ECO_HELD)]
set held_nets {}
foreach name [split [read $stream] \n] {
    if {$name ne ""} {
        dict set held_nets $name 1
    }
}
close $stream
set ::clock_leaves {}
foreach flop [$block getInsts] {
    if {![[$flop getMaster] isSequential]} continue
    set clock [$flop findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set name [[$clock getNet] getName]
    if {![dict exists $::clock_leaves $name] && ![dict exists $held_nets $name]} {
        dict set ::clock_leaves $name [clock_path [$clock getNet]]
    }
}

# Apply the change file
set nets {}
set used {}
set stepping ""
set stream [open $change_file]
set lines [split [read $stream] \n]
close $stream
foreach line $lines {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        stepping {
            set stepping [lindex $words 1]
            for {set bit 0} {$bit < 4} {incr bit} {
                set net [$block findNet step_bit$bit]
                if {$net eq "NULL"} {
                    eco_fail "no stepping net step_bit$bit"
                }
                set high [[find_inst step_bit${bit}_hi] findITerm L_HI]
                set low [[find_inst step_bit${bit}_lo] findITerm L_LO]
                set value [expr {($stepping >> $bit) & 1}]
                set take [expr {$value ? $high : $low}]
                set drop [expr {$value ? $low : $high}]
                if {[$take getNet] ne $net} {
                    if {[$drop getNet] ne $net} {
                        eco_fail "step_bit$bit is on neither cell of its pair"
                    }
                    $drop disconnect
                    $take connect $net
                }
                record "  step_bit$bit = $value on [[$take getInst] getName]"
            }
        }
        net {
            lassign $words - name pin
            set iterm [change_pin $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                eco_fail "net $name: $pin is not connected"
            }
            dict set nets $name $net
            record "  net $name is [$net getName] ($pin)"
        }
        new {
            lassign $words - name pin
            set iterm [change_pin $pin]
            if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} {
                eco_fail "new net $name: $pin is not a free output"
            }
            set net [new_net eco_$name]
            $iterm connect $net
            dict set nets $name $net
            record "  new net [$net getName] from $pin"
        }
        connect {
            lassign $words - pin target
            set iterm [change_pin $pin]
            set inst [$iterm getInst]
            if {[regexp {^leaf:(.+)$} $target -> reference]} {
                set reference_net [[find_register $reference] findITerm CLK]
                lassign [clock_leaf_near $inst [$reference_net getNet]] net distance
                record [format "  %s takes clock leaf %s, its driver %.1f um away, %d pins before" $pin [$net getName] \
                    [expr {$distance / 1000.0}] [llength [$net getITerms]]]
            } elseif {[dict exists $nets $target]} {
                set net [dict get $nets $target]
            } else {
                eco_fail "connect $pin: no net named $target"
            }
            set old [$iterm getNet]
            leave_net $iterm [dict values $nets]
            $iterm connect $net
            if {[string match spare_* [$inst getName]]} {
                dict set used [$inst getName] 1
            }
            record "  $pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> [$net getName]"
        }
        default {
            eco_fail "cannot read change line: $line"
        }
    }
}
global_connect

# Check that no cell came or went
set after [cell_state]
dict for {name entry} $::edit_state {
    if {![dict exists $after $name]} {
        eco_fail "$name was removed"
    }
    if {[lrange [dict get $after $name] 0 1] ne [lrange $entry 0 1]} {
        eco_fail "$name was moved or resized"
    }
}
if {[dict size $after] != [dict size $::edit_state]} {
    eco_fail "cells were added"
}

# List the nets whose pins changed and take their wires off
set changed [changed_cells $::edit_state $after]
set touched {}
foreach name $changed {
    set old_pins [lindex [dict get $::edit_state $name] 2]
    set new_pins [lindex [dict get $after $name] 2]
    foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
        set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
        set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
        if {$old_net ne $new_net} {
            foreach net [list $old_net $new_net] {
                if {$net ne ""} {
                    dict set touched $net 1
                }
            }
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 8} {
            eco_fail "$name has $loads loads, over the library's fanout limit of 8"
        }
    }
    if {[dict exists $held_nets $name]} {
        eco_fail "$name has wiring on the held masks, which a change of its pins would reroute"
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
record "changed [llength $changed] cells' pins, [dict size $touched] nets to route, spares used: [lsort [dict keys $used]]"
set stream [open $::env(ECO_NETS) w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
set stream [open $::env(ECO_USED) w]
puts $stream [join [lsort [dict keys $used]] \n]
close $stream
write_def $::env(ECO_DEF)
write_db $::env(ECO_OUT)
