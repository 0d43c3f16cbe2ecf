# Revision 1.1 ECO: timing repair in one mode on extracted wires

source $::env(FLOW_DIR)/eco1_common.tcl
set mode $::env(ECO_MODE)
time_mode $mode {slow fast}
extract
slack_summary "$mode before repair"

# Keep every cell of the session's start
# The repair may only add buffers. Cells that were there before it are
# neither resized nor moved, and are marked so until the routing is done.
edits_begin
set start_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        $inst setDoNotTouch 1
        dict set start_cells [$inst getName] 1
    }
}

# Repair the misses only
# Hold is repaired to 0.03 ns as in the 1.0 stage, for the difference
# between this extraction and sign-off's.
if {$mode eq "fast"} {
    repair_design -cap_margin 15 -slew_margin 10
}
repair_timing -setup -hold -setup_margin 0 -hold_margin 0.03 -skip_cell_moves -skip_placing_again \
    -skip_pin_swap -skip_gate_cloning

# Place what the repair added in free sites
set ::new_cells {}
set ::lifted {}
set targets {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
        lappend ::new_cells $inst
        dict set targets [$inst getName] [$inst getLocation]
        $inst setPlacementStatus NONE
    }
}
index_rows
foreach inst $::new_cells {
    set location [dict get $targets [$inst getName]]
    set place [place_near $inst {*}$location]
    record [format "  placed %-40s %-18s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
global_connect

# Route and time again
# The routing runs even with no new cell, since the repair can take the
# wires off nets that it only considered.
route_edits $::edit_state
extract
slack_summary "$mode after repair"
record "$mode mode: [llength $::new_cells] cells added by repair, [llength $::lifted] fill and decap cells lifted"
write_db $::env(ECO_OUT)
