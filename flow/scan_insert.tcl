# Scan flop replacement

source $::env(FLOW_DIR)/scan_rules.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each flop for its scan twin under the same name
# This runs before the power grid, since swapping cells under a built grid
# has failed on this kit. The scan pins stay open until the chains are
# stitched on the first global placement.
set swapped 0
foreach inst [scan_candidates $block] {
    set name [$inst getName]
    set twin [$db findMaster [dict get $::scan_twin [[$inst getMaster] getName]]]

    # Copy the connections to a new instance
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        [$scan findITerm $pin] connect $net
    }

    # Take over the name and the place
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $scan rename $name
    $scan setOrient $orientation
    $scan setLocation [lindex $location 0] [lindex $location 1]
    $scan setPlacementStatus $status
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops"
