# Scan lockup latch

set block [ord::get_db_block]
set db [ord::get_db]

# Add the lockup latch that chain 0 needs between the capture and core branches
# Its reset is tied off; stitching wires the rest. The latch is made here so
# that its timing exception enters the constraints that later steps read.
set lockup [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_0]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_tie_net]
[$tie findITerm L_HI] connect $tie_net
[$lockup findITerm RESET_B] connect $tie_net

# Bound the latch's path into the core branch, as the mode constraints do
# It only shifts in scan test, where both branches run on scan_clk.
set lockup_q [get_pins scan_lockup_0/Q]
set_max_delay 8.333 -ignore_clock_latency -through $lockup_q -to [get_clocks clk_core]
set_false_path -hold -through $lockup_q -to [get_clocks clk_core]
