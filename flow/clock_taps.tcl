# SRAM clock taps

# Limits of a tap's lead on its branch, in ns at the slow corner
set ::tap_lead 0.42
set ::tap_window 0.07

# Late rising arrival of the clock at a pin
proc late_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "clock: no pin $name"
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e3} {
        error "clock: no clock arrival at $name"
    }
    return $value
}

proc location_um {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Remove the clock buffers and inverters left without loads
proc remove_unloaded_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {[is_clock_buffer $inst]} {
                set out [[$inst findITerm X] getNet]
            } elseif {[is_clock_inverter $inst]} {
                set out [[$inst findITerm Y] getNet]
            } else {
                continue
            }
            if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                odb::dbNet_destroy $out
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# Place a tap's buffer at the driver of the tree net that feeds it, so that
# the tree net sees only a short stub and the tap drives the long wire
proc place_tap {buffer net pin_iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [location_um [net_driver $net]] dx dy
    set box [$pin_iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    $buffer setLocation [expr {round($dx * $dbu)}] [expr {round($dy * $dbu)}]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
    return [expr {abs($px - $dx) + abs($py - $dy)}]
}

# Shared buffer behind a root gate, for the taps that need the gate's own
# arrival, since the gate itself is too weak to drive them
proc tap_root {gate net} {
    set block [ord::get_db_block]
    set name "sram_clock_root_[lindex [split [$gate getName] .] 0]"
    set root [$block findInst $name]
    if {$root eq "NULL"} {
        set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        lassign [$gate getLocation] x y
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        set out [odb::dbNet_create $block "${name}_net"]
        $out setSigType CLOCK
        [$root findITerm X] connect $out
        [$root findITerm A] connect $net
    }
    return [[$root findITerm X] getNet]
}

proc output_pin {inst} {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        return "[$inst getName]/GCLK"
    }
    if {[is_clock_inverter $inst]} {
        return "[$inst getName]/Y"
    }
    return "[$inst getName]/X"
}

# Rough delay of a tap over a distance in um, scaled per tap as it is learned
# A 16x buffer drives a millimetre of clock wire in about 0.2 ns here.
proc tap_model {distance} {
    expr {0.12 + 0.0002 * $distance}
}

# Add or remove a second buffer at the macro pin, for a later arrival than a
# level of the tree gives
proc set_pad {name pin_iterm on} {
    set block [ord::get_db_block]
    set pad [$block findInst "${name}_pad"]
    set tap_net [$block findNet "${name}_net"]
    if {$on && $pad eq "NULL"} {
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "${name}_pad"]
        set box [$pin_iterm getBBox]
        $pad setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $pad setPlacementStatus PLACED
        set pad_net [odb::dbNet_create $block "${name}_pad_net"]
        $pad_net setSigType CLOCK
        $pin_iterm disconnect
        $pin_iterm connect $pad_net
        [$pad findITerm X] connect $pad_net
        [$pad findITerm A] connect $tap_net
    } elseif {!$on && $pad ne "NULL"} {
        set pad_net [[$pad findITerm X] getNet]
        $pin_iterm disconnect
        $pin_iterm connect $tap_net
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
    }
}

# Mean late arrival of each branch's registers
proc branch_means {} {
    set block [ord::get_db_block]
    set sums {}
    set counts {}
    set net_branch {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm CLK] getNet]
        if {![dict exists $net_branch [$net getName]]} {
            dict set net_branch [$net getName] [clock_branch $net]
        }
        set branch [dict get $net_branch [$net getName]]
        dict incr counts $branch
        dict set sums $branch [expr {([dict exists $sums $branch] ? [dict get $sums $branch] : 0.0) + [late_arrival [get_full_name $pin]]}]
    }
    set means {}
    dict for {branch count} $counts {
        dict set means $branch [expr {[dict get $sums $branch] / $count}]
    }
    return $means
}

# Tree nets that can feed a tap
# These are the nets from the tap's source up to its branch's head, where a
# shared buffer stands in for the gate, the gate's own output for a tap far
# from it, and the nets up to two levels below the source. The tree builder uses inverter pairs, so only nets of the source's
# polarity count. Nets of other taps are left out.
proc tap_candidates {source} {
    set found {}
    set net $source
    set inverted 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
            if {!$inverted} {
                lappend found [tap_root $driver $net] $net
            }
            break
        }
        if {![is_clock_buffer $driver] && ![is_clock_inverter $driver]} break
        if {!$inverted && ![string match sram_clock_* [$driver getName]]} {
            lappend found $net
        }
        if {[is_clock_inverter $driver]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
    }
    set level [list [list $source 0]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach entry $level {
            lassign $entry net inverted
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [string match sram_clock_* [$inst getName]]} continue
                if {[is_clock_buffer $inst]} {
                    lappend next [list [[$inst findITerm X] getNet] $inverted]
                } elseif {[is_clock_inverter $inst]} {
                    lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
                }
            }
        }
        foreach entry $next {
            lassign $entry net inverted
            if {!$inverted} {
                lappend found $net
            }
        }
        set level $next
    }
    return [lsort -unique $found]
}

# Taps as they stand in the database
# Each entry holds the macro, its clock pin, the branch, the tap buffer and
# the net that feeds it.
proc find_taps {} {
    set block [ord::get_db_block]
    set taps {}
    foreach buffer [$block getInsts] {
        set name [$buffer getName]
        if {![regexp {^sram_clock_tap_\d+$} $name]} continue
        set net [[$buffer findITerm X] getNet]
        set pad [$block findInst "${name}_pad"]
        if {$pad ne "NULL"} {
            set net [[$pad findITerm X] getNet]
        }
        set pin ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                set pin $iterm
            }
        }
        if {$pin eq ""} {
            error "clock: $name drives no macro clock pin"
        }
        set source [[$buffer findITerm A] getNet]
        lassign [location_um [net_driver $source]] dx dy
        set box [$pin getBBox]
        set dbu [$block getDbUnitsPerMicron]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $dx) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $dy)}]
        dict set taps $name [dict create macro [$pin getInst] pin [[$pin getMTerm] getName] \
            branch [clock_branch $source] buffer $buffer source $source distance $distance \
            pad [expr {$pad ne "NULL"}] pad_delay 0.15 best [list $source [expr {$pad ne "NULL"}]] best_error 1e9]
    }
    return $taps
}

# Move taps until each pin leads its branch by the target
# REFRESH is run at the start of each round with the round number, to make
# the placement legal and time the tree again. The taps go back to their best
# net if some still miss after the last round.
proc tune_taps {taps rounds refresh} {
    set block [ord::get_db_block]
    set lead $::tap_lead
    set window $::tap_window
    for {set round 0} {$round < $rounds} {incr round} {
        {*}$refresh $round
        set means [branch_means]
        set missed 0
        set changed 0
        foreach name [dict keys $taps] {
            set macro [dict get $taps $name macro]
            set pin [dict get $taps $name pin]
            set branch [dict get $taps $name branch]
            set buffer [dict get $taps $name buffer]
            set mean [dict get $means $branch]
            set arrival [late_arrival "[$macro getName]/$pin"]
            set offset [expr {$arrival - $mean}]
            set source [dict get $taps $name source]
            set pad [dict get $taps $name pad]
            if {abs($offset + $lead) < [dict get $taps $name best_error]} {
                dict set taps $name best [list $source $pad]
                dict set taps $name best_error [expr {abs($offset + $lead)}]
            }
            puts [format "clock: round %d %-20s %-5s on %-11s %+.3f ns from its branch" $round [$macro getName] $pin $branch $offset]
            if {abs($offset + $lead) <= $window} continue
            incr missed

            # Scale the delay model by what this tap showed, and predict each
            # candidate net, with and without a pad
            set tap_arrival $arrival
            if {$pad} {
                set tap_arrival [late_arrival "${name}_pad/A"]
                dict set taps $name pad_delay [expr {$arrival - $tap_arrival}]
            }
            set pad_delay [dict get $taps $name pad_delay]
            set scale [expr {($tap_arrival - [late_arrival [output_pin [net_driver $source]]]) / [tap_model [dict get $taps $name distance]]}]
            set iterm [$macro findITerm $pin]
            set box [$iterm getBBox]
            set dbu [$block getDbUnitsPerMicron]
            set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set choice ""
            set choice_error 1e9
            foreach net [tap_candidates $source] {
                set loads [llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]
                if {$loads >= 8 && $net ne $source} continue
                set driver [net_driver $net]
                lassign [location_um $driver] dx dy
                set distance [expr {abs($px - $dx) + abs($py - $dy)}]
                foreach padded {0 1} {
                    set predicted [expr {[late_arrival [output_pin $driver]] + $scale * [tap_model $distance] + $padded * $pad_delay - $mean}]
                    if {abs($predicted + $lead) < $choice_error} {
                        set choice_error [expr {abs($predicted + $lead)}]
                        set choice [list $net $padded]
                    }
                }
            }
            if {$choice ne "" && $choice ne [list $source $pad]} {
                lassign $choice net padded
                dict set taps $name distance [place_tap $buffer $net $iterm]
                dict set taps $name source $net
                set_pad $name $iterm $padded
                dict set taps $name pad $padded
                incr changed
            }
        }
        if {!$missed} {
            return $taps
        }
        if {!$changed} break
    }

    # Go back to the best net of each tap that moved
    foreach name [dict keys $taps] {
        lassign [dict get $taps $name best] net padded
        if {$net eq [dict get $taps $name source] && $padded == [dict get $taps $name pad]} continue
        set iterm [[dict get $taps $name macro] findITerm [dict get $taps $name pin]]
        place_tap [dict get $taps $name buffer] $net $iterm
        set_pad $name $iterm $padded
        dict set taps $name source $net
        dict set taps $name pad $padded
    }
    {*}$refresh $rounds
    return $taps
}

# Print each tap's lead and count those outside the window
proc report_taps {taps} {
    set means [branch_means]
    set missed 0
    dict for {name tap} $taps {
        set macro [dict get $tap macro]
        set pin [dict get $tap pin]
        set branch [dict get $tap branch]
        set offset [expr {[late_arrival "[$macro getName]/$pin"] - [dict get $means $branch]}]
        if {abs($offset + $::tap_lead) > $::tap_window} {
            incr missed
        }
        puts [format "clock: %-20s %-5s on %-11s %+.3f ns from its branch" [$macro getName] $pin $branch $offset]
    }
    puts [format "clock: %d SRAM clock pins tapped, %d outside %.2f to %.2f ns ahead" [dict size $taps] $missed \
        [expr {$::tap_lead - $::tap_window}] [expr {$::tap_lead + $::tap_window}]]
    return $missed
}
