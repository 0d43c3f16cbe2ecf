# ECO: SRAM clock taps on extracted wires

source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/clock_branch.tcl
source $::env(FLOW_DIR)/clock_taps.tcl
time_mode fast slow

# Take out the fill, so that moved and new cells find room
remove_fillers

# Aim each tap at the centre of its 0.3 to 0.5 ns window
# The window is judged on the middle of the early and late arrivals, and the
# late arrival carries the 5% derate, so the centre of 0.40 ns reads 0.42 ns
# here.
set ::tap_lead 0.42
set ::tap_window 0.015

# Route and extract again at the start of each round
proc routed_round {round} {
    if {$round > 0} {
        edits_end
    }
    extract
    edits_begin
}
set taps [find_taps]
record "SRAM clock taps, slow corner, fast mode, lead on the late arrival (target 0.42 ns):"
set taps [tune_taps $taps 4 routed_round]
# Trim the taps still off the centre with the cell at the macro pin
# The tree nets give steps of 0.1 ns or more. A pad cell at the pin adds a
# delay of its own without changing the long wire, so each round steps every
# tap outside the window one cell along a ladder of delays, routes, extracts
# and measures, and a tap that overshoots goes back to its best cell.
set ladder {none sg13g2_buf_4 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc pad_cell {name} {
    set pad [$::block findInst "${name}_pad"]
    expr {$pad eq "NULL" ? "none" : [[$pad getMaster] getName]}
}
proc put_pad {name iterm cell} {
    set_pad $name $iterm [expr {$cell ne "none"}]
    if {$cell ne "none"} {
        [$::block findInst "${name}_pad"] swapMaster [[ord::get_db] findMaster $cell]
    }
}
set best {}
set done {}
set tried {}
dict for {name tap} $taps {
    dict set tried $name {}
}
for {set round 0} {$round < 4} {incr round} {
    set means [branch_means]
    set stepped 0
    dict for {name tap} $taps {
        set macro [dict get $tap macro]
        set iterm [$macro findITerm [dict get $tap pin]]
        set early [expr {[dict get $means [dict get $tap branch]] - [late_arrival "[$macro getName]/[dict get $tap pin]"] - $::tap_lead}]
        set cell [pad_cell $name]
        if {![dict exists $best $name] || abs($early) < abs([lindex [dict get $best $name] 1])} {
            dict set best $name [list $cell $early]
        }
        if {abs($early) <= $::tap_window || [dict exists $done $name]} continue
        set index [expr {[lsearch -exact $ladder $cell] + ($early > 0 ? 1 : -1)}]
        if {$index < 0 || $index >= [llength $ladder] || [lsearch -exact [dict get $tried $name] [lindex $ladder $index]] >= 0} {
            dict set done $name 1
            continue
        }
        dict lappend tried $name $cell
        put_pad $name $iterm [lindex $ladder $index]
        incr stepped
    }
    if {!$stepped} break
    edits_end
    extract
    edits_begin
}
dict for {name entry} $best {
    set iterm [[dict get $taps $name macro] findITerm [dict get $taps $name pin]]
    if {[pad_cell $name] ne [lindex $entry 0]} {
        put_pad $name $iterm [lindex $entry 0]
    }
    record [format "  %-16s pad %-22s %+.3f ns from the target" $name [lindex $entry 0] [lindex $entry 1]]
}

record "  [remove_unloaded_buffers] clock buffers left without loads removed"
set moved [edits_end]
if {[llength $moved]} {
    extract
}
set missed [report_taps $taps]
set means [branch_means]
dict for {name tap} $taps {
    set macro [dict get $tap macro]
    set offset [expr {[late_arrival "[$macro getName]/[dict get $tap pin]"] - [dict get $means [dict get $tap branch]]}]
    record [format "  %-20s %-5s on %-11s lead %.3f ns" [$macro getName] [dict get $tap pin] [dict get $tap branch] [expr {-$offset}]]
}
record "  $missed taps outside [format %.3f [expr {$::tap_lead - $::tap_window}]] to [format %.3f [expr {$::tap_lead + $::tap_window}]] ns"

write_db $::env(ECO_OUT)
