include = ["signoff/comino_acq.limits.toml", "signoff/comino_acq.sources.toml"]
design = "design_eco1.json"
name = "comino_acq_eco1"

[vars]
layout = "build/eco1/final"
netlist = "build/eco1/synth"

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

# Revision 1.1 is an ECO on the routed 1.0 layout that make final builds
[frozen]
start = "build/flow/final/comino_acq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "u_validate.report_data_q*61*$_DFF_PN0_",
    "u_validate.report_data_q*62*$_DFF_PN0_",
    "u_validate.report_data_q*63*$_DFF_PN0_",
    "u_validate.report_data_q*62*$_DFF_PN0__1342",
]
reason = "the three flops of the report word's bits 63:61 and the tie cell of their inputs are removed, because revision 1.1 no longer reads those bits and its synthesis drops them"

# Bounds of the ECO from the synthesized difference of the 1.0 and 1.1
# netlists (runs/eco1.rst): three registers added and three removed, nine
# tag inputs and five read-data inputs changed. The hand-written logic for
# them is 22 cells; repair may add up to ten buffers. The removed cells are
# the three registers and the tie cell of their inputs.
[[goal]]
figure = "cells_added"
min = 22
max = 32

[[goal]]
figure = "cells_removed"
min = 4
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
