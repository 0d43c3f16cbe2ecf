# Comino-ACQ acquisition engine: limits of the specification
kind = "block"
kit = "ihp-sg13g2"

# about 31,000 cells planned; ceiling at twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 120 MHz from clk_pll
[[timing.clock]]
name = ["clk_core*"]
modes = ["fast"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.24999]

# core clock, 26 MHz from clk_tcxo with the PLL stopped
[[timing.clock]]
name = ["clk_core*"]
modes = ["slow"]
period_ns = 38.46
uncertainty_ns = [0.05, 1.1538]

[[timing.clock]]
name = ["clk_pll"]
modes = ["fast", "slow", "shift"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.24999]

[[timing.clock]]
name = ["clk_tcxo"]
modes = ["fast", "slow", "shift"]
period_ns = 38.46
uncertainty_ns = [0.05, 1.1538]

# front-end sample clock, 16.368 MHz
[[timing.clock]]
name = ["clk_adc"]
modes = ["fast", "slow"]
period_ns = 61.09
uncertainty_ns = [0.05, 1.8327]

# core clock behind the test mux during scan shift
[[timing.clock]]
name = ["clk_core*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# tester clock, 25 MHz, scan shift only
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# front-end samples on clk_adc
[[timing.port]]
name = ["fe_*"]
modes = ["fast", "slow"]
input_ns = [2.0, 27.5]

# register port on clk_core
[[timing.port]]
name = ["reg_*"]
modes = ["fast", "slow"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# peak-report link; the channel allocator sits across the chip
[[timing.port]]
name = ["peak_*"]
modes = ["fast", "slow"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 55.0]
load_ff = 20.0

# scan ports from the tester
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["fast", "slow", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port during scan shift, against the tester clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput: a dwell of 16,368 samples plus at most TAPS + 24 cycles for dump, decision and restart
[[goal]]
figure = "dwell_overhead_cycles"
value = "bench_dwell_cycles - bench_taps"
max = 16392

# correlator taps within the range accepted after trial synthesis
[[goal]]
figure = "bench_taps"
min = 24
max = 48

# outline at RTL freeze: 1.4:1 core at 53% starting utilization of the first synthesis
# at 26 taps with scan (core 2,127.84 x 1,519.56 um, die 2,148.00 x 1,542.24 um)
[[goal]]
figure = "die_area_um2"
min = 3312000
max = 3313500
