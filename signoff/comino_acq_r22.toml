include = ["signoff/comino_acq.limits.toml", "signoff/comino_acq.sources.toml"]
design = "design_r22.json"
name = "comino_acq_r22"

[vars]
layout = "build/r22/final"
netlist = "build/r22/synth"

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

# Revision 2.2 starts from the 2.1 layout's final DEF as the router wrote
# it, and changes Metal1 to Metal4 and their vias only. Via4 up to TopMetal2
# hold the grid and the long routes. The change adds no register, so the
# clock tree is kept whole.
[frozen]
start = "build/r21/flow/results/ihp-sg13g2/comino_acq/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only revision keeps every cell of 2.1 in its place, fill included, changes no mask above Metal4 and no clock net"

# The change file reconnects spare cells and tie cells only, so no cell is
# added or removed. Sign-off counts a cell with no connection as absent, so
# the tie cells of the two stepping bits that change count as 2 added (the
# halves now connected) and 2 removed (those now open); base_layers holds
# every cell in its place.
[[goal]]
figure = "cells_added"
min = 2
max = 2

[[goal]]
figure = "cells_removed"
min = 2
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 25 nets that the change file touches: 9 new, the 2 stepping bits that
# change, the 8 nets that it reads (restart_q's former input among them)
# and the 6 tie nets that its spares leave. The router moved no neighbour
# in the first build; the bound allows a quarter more for another run.
[[goal]]
figure = "nets_rerouted"
max = 31

[[goal]]
figure = "bench_taps"
min = 32
max = 32
