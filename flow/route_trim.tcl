# Trim of the SRAM clock taps on the routed tree

source $::env(FLOW_DIR)/clock_branch.tcl
source $::env(FLOW_DIR)/clock_taps.tcl
source $::env(FASTROUTE_TCL)

# Time the taps on extracted wires and route again after each move
# Placement estimates read the long tap wires up to 0.2 ns slower than
# extraction does, so the leads set after the tree drift by that much. A move
# changes few nets, but the whole design is routed again, since that takes
# seconds here and leaves no stale wire behind.
define_process_corner -ext_model_index 0 X
proc routed_estimate {round} {
    if {$round > 0} {
        # Take the decap and fill out while cells move, since the placer
        # counts them as movable cells and stops on full rows
        remove_fillers
        detailed_placement
        source $::env(FLOW_DIR)/decap.tcl
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -congestion_iterations 30
        detailed_route {*}$::all_args
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(RESULTS_DIR)/5_2_route_trim.spef
    read_spef $::env(RESULTS_DIR)/5_2_route_trim.spef
}
set taps [tune_taps [find_taps] 3 routed_estimate]
report_taps $taps

# Repair antennas on the new routes
if {[repair_antennas]} {
    detailed_route {*}$::all_args
}
