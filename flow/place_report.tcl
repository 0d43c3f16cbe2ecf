# Placement report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/3_place_summary.txt
set out [open $report w]
proc note {out text} {
    puts $text
    puts $out $text
}

# Count cells and area
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
note $out [format "place: %d cells, %.0f um2 of cells, %.0f um2 of macros" $cells $cell_area $macro_area]
note $out [format "place: core %.1f by %.1f um, utilization %.1f%%" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Time the slow corner in fast mode
estimate_parasitics -placement
note $out "place: slow corner, fast mode: WNS [format %.3f [sta::worst_slack -max -scene slow]] ns, TNS [format %.2f [sta::total_negative_slack -max -scene slow]] ns"
report_checks -path_delay max -scenes slow -group_path_count 40 -sort_by_slack -format end > $::env(REPORTS_DIR)/3_place_worst_ends.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {fanout capacitance} > $::env(REPORTS_DIR)/3_place_worst_paths.txt
note $out "place: worst ends in 3_place_worst_ends.txt, paths in 3_place_worst_paths.txt"

# Count capacitance violations
report_check_types -max_capacitance -violators -scenes slow > $::env(REPORTS_DIR)/3_place_max_cap.txt
note $out "place: [sta::max_capacitance_violation_count] max-capacitance violations"

# Count free rows in front of each macro's pins
source $::env(FLOW_DIR)/keepouts.tcl
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        note $out [format "place: %-18s %3d free rows in front of its pins" [$inst getName] [free_rows $inst]]
    }
}
close $out

# Hand the placed design to checks that read DEF
write_def $::env(RESULTS_DIR)/3_place.def
