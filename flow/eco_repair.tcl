# ECO: timing repair in one mode on extracted wires

source $::env(FLOW_DIR)/eco_common.tcl
set mode $::env(ECO_MODE)
time_mode $mode {slow fast}
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
slack_summary "before repair"

# Repair the misses only
# Hold is repaired to 0.03 ns rather than 0, for the difference between this
# extraction and sign-off's. Cells that meet stay in place, so that the rest
# of the routing stays as it is.
edits_begin
if {$mode eq "fast"} {
    # Repair capacitance and slew first, once, since their limits do not
    # depend on the mode. Sign-off takes the extraction's capacitance 1.12
    # times for its late corner, so the margins cover that factor.
    repair_design -cap_margin 15 -slew_margin 10
}
repair_timing -setup -hold -setup_margin 0 -hold_margin 0.03 -skip_cell_moves -skip_placing_again
set changed [edits_end]
if {[llength $changed]} {
    extract
    slack_summary "after repair"
}
record "$mode mode: [llength $changed] cells changed by repair"
foreach name [lrange $changed 0 40] {
    set inst [$block findInst $name]
    record "  $name [expr {$inst eq "NULL" ? "removed" : [[$inst getMaster] getName]}]"
}

write_db $::env(ECO_OUT)
