# Comino-ACQ shift mode

source /opt/signoff/sdc.tcl

# Units: ns, pF

# ---------------------------------------------------------------- clk_pll
# The clock switch's own flops still run on the source clocks.
create_clock -name clk_pll -period 8.333 [get_ports clk_pll]
set_clock_uncertainty -setup 0.24999 [get_clocks clk_pll]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pll]

# ---------------------------------------------------------------- clk_tcxo
create_clock -name clk_tcxo -period 38.46 [get_ports clk_tcxo]
set_clock_uncertainty -setup 1.1538 [get_clocks clk_tcxo]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tcxo]

# ---------------------------------------------------------------- scan_clk
# Both test muxes pass the tester clock: it clocks the capture branch directly
# and the core behind the core test mux.
set_case_analysis 1 [get_ports test_mode]

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# ---------------------------------------------------------------- clk_core
create_generated_clock -name clk_core -source [get_ports scan_clk] -master_clock scan_clk \
    -divide_by 1 -combinational [get_pins u_core_test_mux.u_mux/X]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_generated_clock -name clk_core_out -source [get_pins u_core_test_mux.u_mux/X] -master_clock clk_core \
    -divide_by 1 -combinational [get_ports clk_core_out]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core_out]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core_out]

# ---------------------------------------------------------------- variation and design rules
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]
set_load 0.020 [get_ports peak_*]

# ---------------------------------------------------------------- core ports, clk_core
# Every port that switches in scan test is timed at 40% of 40 ns.
set core_edge [at_mean_arrival clk_core]
set core_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] peak_ready rst_n test_mode scan_en
    scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {reg_ack reg_rdata[*] reg_irq peak_valid peak_data[*] scan_out[*]}]
set_input_delay {*}$core_edge -max 16.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 16.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# ---------------------------------------------------------------- capture ports, scan_clk
# Chain 0 starts in the capture branch.
set scan_edge [at_mean_arrival scan_clk]
set capture_inputs [get_ports {fe_i[*] fe_q[*] fe_strobe adc_rst_n scan_in[0]}]
set_input_delay {*}$scan_edge -max 16.0 $capture_inputs
set_input_delay {*}$scan_edge -min 0.0 $capture_inputs

# ---------------------------------------------------------------- asynchronous inputs
# clk_sel and por_n have no clock and enter through the clock switch's
# two-flop synchronizers, so only the wire delay is bounded, to one clk_pll
# period, and hold is not checked.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {clk_sel por_n}]
set_false_path -hold -from [get_ports {clk_sel por_n}]

# ---------------------------------------------------------------- clock crossings
# The switch's branch enables cross between clk_pll and clk_tcxo, and both
# branches' status reaches the core, each into the first flop of a two-flop
# synchronizer (named meta_q). Bound the wire to one clk_pll period and skip hold.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_pll] -to [get_pins *meta_q*/D]
set_false_path -hold -from [get_clocks clk_pll] -to [get_pins *meta_q*/D]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_tcxo] -to [get_pins *meta_q*/D]
set_false_path -hold -from [get_clocks clk_tcxo] -to [get_pins *meta_q*/D]
