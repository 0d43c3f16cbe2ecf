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
set taps [tune_taps $taps 3 routed_round]
# Trim each tap by the size of its buffer
# The tree nets offer arrivals some 50 ps apart, too coarse for the centre.
# A smaller buffer delays the pin in finer steps; the wires are kept, so the
# choice is timed on their extracted parasitics.
set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set means [branch_means]
dict for {name tap} $taps {
    set buffer [dict get $tap buffer]
    set pin "[[dict get $tap macro] getName]/[dict get $tap pin]"
    set mean [dict get $means [dict get $tap branch]]
    set best [[$buffer getMaster] getName]
    set best_error [expr {abs($mean - [late_arrival $pin] - $::tap_lead)}]
    foreach size $sizes {
        $buffer swapMaster [[ord::get_db] findMaster $size]
        set error [expr {abs($mean - [late_arrival $pin] - $::tap_lead)}]
        if {$error < $best_error - 0.002} {
            set best $size
            set best_error $error
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
}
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
