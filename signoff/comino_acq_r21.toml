include = ["signoff/comino_acq.limits.toml", "signoff/comino_acq.sources.toml"]
design = "design_r21.json"
name = "comino_acq_r21"

[vars]
layout = "build/r21/final"
netlist = "build/r21/synth"

[files]
synth = "$netlist/comino_acq.v"
def = "$layout/comino_acq.def"
gds = "$layout/comino_acq.gds"

[[mode]]
name = "fast"
sdc = ["constraints/fast.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/slow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where chain 0 passes from the capture branch to the core branch"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
reason = "clock select from the chip, synchronized on the falling edge in each source domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.pll_enable_q", "u_clock_switch.tcxo_enable_q"]
reason = "each branch enable is seen by the other branch and by STATUS through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_scheduler.cap_req_q", "u_capture.ack_q", "u_capture.busy_q", "u_capture.ready_q"]
reason = "four-phase level handshake of the capture with the capture side's busy level, and the capture domain's ready level"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.lost_q", "u_scheduler.lost_ack_q"]
reason = "four-phase level handshake of the capture-domain reset event, held until the core acknowledges it"

[[crossing]]
scheme = "qualified"
from = ["u_scheduler.snap_len_q"]
reason = "snapshot length, held stable while the capture request is high and read only after the synchronized request"

[[crossing]]
scheme = "other"
from = ["rst_n", "adc_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"

[[crossing]]
scheme = "reset"
from = ["rst_n", "adc_rst_n"]
modes = ["fast", "slow"]
reason = "released through the two-flop reset synchronizers of the core and capture domains, and rst_n also through one on clk_adc that sets the capture side's busy level"

[[crossing]]
scheme = "other"
from = ["por_n"]
reason = "power-on reset of the clock switch, asserted only at power-up; its release is synchronized in each source domain"

# Revision 2.1 adds the stepping field and the spare clusters to the routed
# revision 2.0 database. The start is the 2.0 layout's final DEF as the
# router wrote it. No 2.0 cell is replaced: the read data takes the stepping
# bits through gates added in front of its inputs.
[frozen]
start = "build/r2/flow/results/ihp-sg13g2/comino_acq/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_c*_flop_0"]
reason = "revision 2.1 is a base-layer change of the 2.0 layout that moves, resizes and removes no 2.0 cell and replaces none, and leaves its clock tree as it is; the clock-tree item counts every added flop, and the 74 spare flops are excepted from it because their clock pins are tied low and no tree reaches them (the spare check tests each one)"

# 18 cells of the stepping field and 74 clusters of 14 cells (doc/plan.rst,
# Revision 2.1), 1,054 in all. Sign-off counts 976: the four unused halves
# of the stepping pairs connect to nothing, and it counts the 74 spare
# diodes with the physical cells, so neither is in its count.
[[goal]]
figure = "cells_added"
min = 976
max = 976

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 296 tie nets of the clusters, and 35 nets of the stepping logic: its 14
# new nets, the 4 read-data inputs it takes over and the 17 flop outputs
# that its decode reads. The router also moves neighbouring wires out of
# the way of the new ones: 154 nets in the recorded build, 485 in all. The
# bound allows a quarter more for another router run.
[[goal]]
figure = "nets_rerouted"
max = 606

[[goal]]
figure = "bench_taps"
min = 32
max = 32
