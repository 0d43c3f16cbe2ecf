# Revision 2.2 on 2.1: a restart for a capture-domain reset event that meets
# an accepted START, and no restart left over when its block ends
#
# restart_q takes
#   (start_q & ~(use_held_q & NC_COUNT == 1) & (lost_event | snap_lost_q))
#   | (restart_next & ~done_next)
# where restart_next and done_next are the inputs that 2.1 gives restart_q
# and done_q. A register that resets to 1 holds the complement of its value,
# as u_lost_sync.sync_q and lost_ack_q do.

stepping 2

# Nets that the change reads
net seen_n reg:u_scheduler.u_lost_sync.sync_q/Q
net ack_n reg:u_scheduler.lost_ack_q/Q
net lost_last reg:u_scheduler.snap_lost_q/Q
net start reg:u_regs.start_q/Q
net use_held reg:u_regs.use_held_q/Q
net restart_next reg:u_scheduler.restart_q/D
net done_next reg:u_scheduler.done_q/D
# The NC_COUNT == 1 decode of capture_ahead
net nc_one _50726_/Y

# lost_event again from cluster c45, beside the synchronizer, because its
# own net has wiring on the held masks
new ack spare_c45_inv_0/Y
new event spare_c45_nor2_0/Y
connect spare_c45_inv_0/A ack_n
connect spare_c45_nor2_0/A seen_n
connect spare_c45_nor2_0/B ack

# The new next state from cluster c46, beside restart_q, whose inverters
# are shut in by held wiring, and from the inverters of cluster c42
new no_event spare_c46_nor2_0/Y
new any_event spare_c46_xnor2_0/Y
new capture_ahead spare_c46_nand2_0/Y
new start_ahead spare_c46_mux2_0/X
new restart_n spare_c46_a22oi_0/Y
new done_n spare_c42_inv_0/Y
new restart_new spare_c42_inv_1/Y
connect spare_c46_nor2_0/A event
connect spare_c46_nor2_0/B lost_last
connect spare_c46_xnor2_0/A no_event
connect spare_c46_nand2_0/A use_held
connect spare_c46_nand2_0/B nc_one
connect spare_c46_mux2_0/S start
connect spare_c46_mux2_0/A1 capture_ahead
connect spare_c42_inv_0/A done_next
connect spare_c46_a22oi_0/A1 restart_next
connect spare_c46_a22oi_0/A2 done_n
connect spare_c46_a22oi_0/B1 start_ahead
connect spare_c46_a22oi_0/B2 any_event
connect spare_c42_inv_1/A restart_n
connect reg:u_scheduler.restart_q/D restart_new
