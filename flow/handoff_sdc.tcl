# Hand-off constraints

# Read the settings
# The constraints of VIEWS_MODE go to VIEWS_OUT and its clock figures to
# VIEWS_REPORT.
foreach name {VIEWS_MODE VIEWS_SDC VIEWS_DB VIEWS_PARASITICS VIEWS_OUT VIEWS_REPORT VIEWS_LAYOUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "hand-off sdc: $name is not set"
    }
}
set mode $::env(VIEWS_MODE)
source [file dirname [info script]]/view_corners.tcl
set corners [dict keys $::view_corners]

# Read the routed block at every corner, with the sign-off parasitics
define_corners {*}$corners
foreach corner $corners {
    read_corner_libraries $corner $corner
}
read_db $::env(VIEWS_DB)
foreach corner $corners {
    read_spef -corner $corner [corner_parasitics $::env(VIEWS_PARASITICS) $corner]
}

# Read the mode's constraints without the sign-off command's SDC procedures
# The committed constraints take their port budgets from those procedures,
# which an integrator does not have. Here at_mean_arrival only notes its
# clock, and the register that the budgets count from is found below on the
# routed tree.
set stream [open $::env(VIEWS_SDC)]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set source_lines [lsearch -all -regexp $lines {^\s*source\s+\S*sdc\.tcl\s*$}]
if {[llength $source_lines] != 1} {
    error "hand-off sdc: $::env(VIEWS_SDC) sources sdc.tcl [llength $source_lines] times, not once"
}
if {[lindex $lines [expr {$source_lines + 1}]] eq ""} {
    lappend source_lines [expr {$source_lines + 1}]
}
set session_sdc [file rootname $::env(VIEWS_REPORT)]_session.sdc
set stream [open $session_sdc w]
puts $stream [join [lreplace $lines [lindex $source_lines 0] [lindex $source_lines end]] \n]
close $stream
set budget_clocks {}
proc at_mean_arrival {clock} {
    global budget_clocks
    if {$clock ni $budget_clocks} {
        lappend budget_clocks $clock
    }
    list -clock $clock
}
read_sdc $session_sdc
set_propagated_clock [all_clocks]
if {![llength $budget_clocks]} {
    error "hand-off sdc: $::env(VIEWS_SDC) asks for no mean clock arrival"
}

# Take the early and late arrival of a clock's rising edge at a pin
proc rise_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $line -> name early late] && $name eq $clock} {
            return [list $early $late]
        }
    }
    return {}
}

# Find the register nearest the mean clock arrival at every corner
# Macros are left out, since their clock pins are tapped early on purpose,
# and so are registers that a clock generated from this one reaches.
set block [ord::get_db_block]
set report [open $::env(VIEWS_REPORT) w]
set references {}
foreach clock $budget_clocks {
    set arrivals {}
    set elsewhere 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} continue
        set found {}
        foreach corner $corners {
            set times [rise_arrival $pin $clock $corner]
            if {[llength $times]} {
                dict set found $corner [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
            }
        }
        if {![dict size $found]} {
            incr elsewhere
            continue
        }
        if {[dict size $found] != [llength $corners]} {
            error "hand-off sdc: $clock reaches [get_full_name $pin] at [dict keys $found] alone"
        }
        dict set arrivals [get_full_name $pin] $found
    }
    if {![dict size $arrivals]} {
        error "hand-off sdc: $clock reaches no register"
    }
    set means {}
    foreach corner $corners {
        set sum 0.0
        dict for {pin times} $arrivals {
            set sum [expr {$sum + [dict get $times $corner]}]
        }
        dict set means $corner [expr {$sum / [dict size $arrivals]}]
    }
    set best ""
    foreach pin [lsort [dict keys $arrivals]] {
        set offset 0.0
        foreach corner $corners {
            set offset [expr {max($offset, abs([dict get $arrivals $pin $corner] - [dict get $means $corner]))}]
        }
        if {$best eq "" || $offset < $best_offset} {
            set best $pin
            set best_offset $offset
        }
    }
    dict set references $clock [list $best $means $best_offset]
    foreach corner $corners {
        set offset [expr {[dict get $arrivals $best $corner] - [dict get $means $corner]}]
        puts $report [format "%s\t%s\tmean_arrival\t%s\t%.4f\t%d registers\t%s\t%+.4f" \
            $mode $corner $clock [dict get $means $corner] [dict size $arrivals] $best $offset]
    }
    puts [format "hand-off sdc: %s mode, %s over %d registers (%d more on a generated clock), from %s, mean arrival %s ns, within %.4f ns at every corner" \
        $mode $clock [dict size $arrivals] $elsewhere $best [join [lmap corner $corners { format %.3f [dict get $means $corner] }] " / "] $best_offset]
}

# Report the forwarded clock at its port
foreach port [get_ports -quiet clk_core_out] {
    foreach clock [all_clocks] {
        foreach corner $corners {
            with_output_to_variable text { report_arrival -scene $corner -digits 6 $port }
            foreach line [split $text \n] {
                if {[regexp {^\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $line -> name early late] && $name eq [get_name $clock]} {
                    puts $report [format "%s\t%s\tport_arrival\t%s\t%s\t%.4f\t%.4f" $mode $corner [get_full_name $port] $name $early $late]
                }
            }
        }
    }
}
close $report

# Write the constraints with the budgets resolved
# The tree section goes ahead of the derates, after every clock is made, and
# each at_mean_arrival becomes a list that names the reference pin.
set source_name [file tail $::env(VIEWS_SDC)]
set written {}
set tree_added 0
set index 0
foreach line $lines {
    if {$index == 0} {
        lappend written "$line, hand-off" \
            "" \
            "# Written by flow/handoff_sdc.tcl from constraints/$source_name and the routed" \
            "# layout $::env(VIEWS_LAYOUT); do not edit. Port delays count from" \
            "# the clock pins of named registers, which lie at the mean clock arrival" \
            "# of the routed tree at the slow, typical and fast corners."
    } elseif {$index in $source_lines} {
        incr index
        continue
    } elseif {[regexp {^# -+ variation and design rules} $line]} {
        lappend written "# [string repeat - 64] routed clock tree" \
            "# Time the built tree, on which the reference pins below depend" \
            "set_propagated_clock \[all_clocks\]" \
            "" \
            $line
        set tree_added 1
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> variable clock]} {
        if {!$tree_added} {
            error "hand-off sdc: a budget in $source_name comes ahead of the derates"
        }
        lassign [dict get $references $clock] pin means offset
        set figures [join [lmap corner $corners { format %.3f [dict get $means $corner] }] " / "]
        lappend written "# Count $clock budgets from the register nearest its mean clock arrival" \
            "# ($figures ns at the [join $corners { / }] corner, within [format %.3f $offset] ns)" \
            "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
        error "hand-off sdc: cannot resolve line [expr {$index + 1}] of $source_name: $line"
    } else {
        lappend written $line
    }
    incr index
}
if {!$tree_added} {
    error "hand-off sdc: $source_name has no section of derates to put the tree ahead of"
}
set stream [open $::env(VIEWS_OUT) w]
puts $stream [join $written \n]
close $stream
puts "hand-off sdc: wrote $::env(VIEWS_OUT)"
