# After global placement

# Free the SRAM read flops for detailed placement, then stitch the scan chains
foreach flop $::read_flops {
    $flop setPlacementStatus PLACED
}
source $::env(FLOW_DIR)/scan_stitch.tcl

# Tie the scan buffers to the supplies
global_connect

# Count load violations on the first placement
# The SRAM read outputs allow 64 fF, so a read flop far from its macro shows here.
estimate_parasitics -placement
report_check_types -max_capacitance -violators -scenes slow > $::env(REPORTS_DIR)/3_global_place_max_cap.txt
puts "place: [sta::max_capacitance_violation_count] max-capacitance violations after global placement"
