# Rehearsal of a metal-only revision on 2.1: STEPPING 2, CMD_ERROR_SEEN at STEPPING[8]
#
# Statements: 'stepping N' ties each stepping bit to its pair's high or low
# cell; 'net NAME PIN' names the net on a pin; 'new NAME PIN' puts a new net
# on a spare's free output; 'connect PIN NET' moves a pin to a named net or
# to 'leaf:REGISTER', the nearest clock leaf like that register's. A pin is
# INSTANCE/PIN, or reg:REGISTER/PIN for a register by its RTL name.

stepping 2

# Nets that the change reads
net error reg:u_regs.irq_status_q[4]/Q
net read_step step_read_stepping_gate/X
net read_next reg:u_regs.rdata_q[8]/D
# The reset branch of a nearby scheduler register, which has room for one
# more load; start_q's branch has eight
net reset reg:u_scheduler.calc_sum_q[3]/RESET_B
net high spare_c70_tiehi_0/L_HI

# CMD_ERROR_SEEN from cluster c50, beside irq_status_q
new seen spare_c50_flop_0/Q
new seen_hold spare_c50_nor2_0/Y
new seen_next spare_c50_inv_0/Y
connect spare_c50_flop_0/CLK leaf:u_regs.start_q
connect spare_c50_flop_0/RESET_B reset
connect spare_c50_flop_0/D seen_next
connect spare_c50_nor2_0/A seen
connect spare_c50_nor2_0/B error
connect spare_c50_inv_0/A seen_hold

# STEPPING[8] into the read data from cluster c70, beside rdata_q
new read_low spare_c70_a22oi_0/Y
new read_bit8 spare_c70_inv_0/Y
connect spare_c70_a22oi_0/A1 read_step
connect spare_c70_a22oi_0/A2 seen
connect spare_c70_a22oi_0/B1 read_next
connect spare_c70_a22oi_0/B2 high
connect spare_c70_inv_0/A read_low
connect reg:u_regs.rdata_q[8]/D read_bit8

# A spare register in the correlator domain on a full leaf split by the
# cluster's buffer: the buffer takes one sink's place on the leaf and drives
# that sink and the spare flop, whose input stays tied low and output open
net corr_leaf reg:u_correlator.g_group[0].g_tap[7].u_tap.qs_q[8]/CLK
new corr_split spare_c25_buf2_0/X
connect spare_c25_buf2_0/A corr_leaf
connect reg:u_correlator.g_group[0].g_tap[7].u_tap.qs_q[8]/CLK corr_split
connect spare_c25_flop_0/CLK corr_split
