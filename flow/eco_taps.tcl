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
