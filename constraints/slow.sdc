# Comino-ACQ slow mode

source /opt/signoff/sdc.tcl

# Units: ns, pF

# ---------------------------------------------------------------- clk_pll
create_clock -name clk_pll -period 8.333 [get_ports clk_pll]
set_clock_uncertainty -setup 0.24999 [get_clocks clk_pll]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pll]

# ---------------------------------------------------------------- clk_tcxo
create_clock -name clk_tcxo -period 38.46 [get_ports clk_tcxo]
set_clock_uncertainty -setup 1.1538 [get_clocks clk_tcxo]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tcxo]

# ---------------------------------------------------------------- clk_core
# Slow mode runs the core from the TCXO with the PLL stopped: the switch's
# TCXO branch is enabled, its PLL branch is off and the test mux passes the
# switch.
set_case_analysis 0 [get_pins u_clock_switch.u_nand_pll/B]
set_case_analysis 1 [get_pins u_clock_switch.u_nand_tcxo/B]
set_case_analysis 0 [get_ports test_mode]

create_generated_clock -name clk_core -source [get_ports clk_tcxo] -master_clock clk_tcxo \
    -divide_by 1 -combinational [get_pins u_core_test_mux.u_mux/X]
set_clock_uncertainty -setup 1.1538 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_generated_clock -name clk_core_out -source [get_pins u_core_test_mux.u_mux/X] -master_clock clk_core \
    -divide_by 1 -combinational [get_ports clk_core_out]
set_clock_uncertainty -setup 1.1538 [get_clocks clk_core_out]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core_out]

# ---------------------------------------------------------------- clk_adc
create_clock -name clk_adc -period 61.09 [get_ports clk_adc]
set_clock_uncertainty -setup 1.8327 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc]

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

# ---------------------------------------------------------------- register port, clk_core
# 40% of 38.46 ns, in and out
set core_edge [at_mean_arrival clk_core]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$core_edge -max 15.385 $register_inputs
set_input_delay {*}$core_edge -min 0.0 $register_inputs
set_output_delay {*}$core_edge -max 15.385 $register_outputs
set_output_delay {*}$core_edge -min 0.0 $register_outputs

# ---------------------------------------------------------------- peak-report link, clk_core
# 45% of 38.46 ns in, 55% out
set_input_delay {*}$core_edge -max 17.308 [get_ports peak_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports peak_ready]
set_output_delay {*}$core_edge -max 21.154 [get_ports {peak_valid peak_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {peak_valid peak_data[*]}]

# ---------------------------------------------------------------- front end, clk_adc
set adc_edge [at_mean_arrival clk_adc]
set_input_delay {*}$adc_edge -max 27.5 [get_ports {fe_i[*] fe_q[*] fe_strobe}]
set_input_delay {*}$adc_edge -min 2.0 [get_ports {fe_i[*] fe_q[*] fe_strobe}]

# ---------------------------------------------------------------- scan ports
# Chain 0 starts in the capture branch, so scan_in[0] is timed on clk_adc
# (40% of 61.09 ns) and the other scan ports on clk_core (40% of 38.46 ns).
set_input_delay {*}$adc_edge -max 24.436 [get_ports {scan_in[0]}]
set_input_delay {*}$adc_edge -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$core_edge -max 15.385 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_edge -max 15.385 [get_ports scan_out[*]]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out[*]]

# Scan shift is off outside test, so the enables of the scan flops and of the
# clock gates' test pins are held low.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- asynchronous inputs
# clk_sel, por_n, rst_n and adc_rst_n have no clock: each enters through
# two-flop synchronizers (the clock switch's and the reset synchronizers), so
# only the wire delay is bounded, to one clk_pll period, and hold is not checked.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {clk_sel por_n rst_n adc_rst_n}]
set_false_path -hold -from [get_ports {clk_sel por_n rst_n adc_rst_n}]

# ---------------------------------------------------------------- clock crossings
# The switch's branch enables cross between clk_pll and clk_tcxo, and the PLL
# branch's status reaches the core, each into the first flop of a two-flop
# synchronizer (named meta_q). Bound the wire to one clk_pll period and skip hold.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_tcxo] -to [get_pins u_clock_switch.pll_other_meta_q*/D]
set_false_path -hold -from [get_clocks clk_tcxo] -to [get_pins u_clock_switch.pll_other_meta_q*/D]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_pll] -to [get_pins *meta_q*/D]
set_false_path -hold -from [get_clocks clk_pll] -to [get_pins *meta_q*/D]

# The capture request and the capture domain's acknowledge and reset state
# cross between clk_core and clk_adc into two-flop synchronizers. Bound the
# wire to one clk_pll period, as in fast mode, and skip hold.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins *.meta_q*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins *.meta_q*/D]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_pins *.meta_q*/D]
set_false_path -hold -from [get_clocks clk_adc] -to [get_pins *.meta_q*/D]

# The snapshot length is taken into the capture domain only while the
# synchronized request is high, and the core holds it stable for that whole
# time. Bound the wire to one clk_pll period, as in fast mode, and skip hold.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins u_capture.last_word_q*/D]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins u_capture.last_word_q*/D]

# Chain 0 passes from the capture branch into the core branch through a
# lockup latch once the chains are stitched. That path only shifts in scan
# test, where both branches run on scan_clk, so here it is bounded to one
# clk_pll period, as in fast mode, and hold is skipped.
set scan_lockup [get_pins -quiet scan_lockup*/Q]
if {[llength $scan_lockup]} {
    set_max_delay 8.333 -ignore_clock_latency -through $scan_lockup -to [get_clocks clk_core]
    set_false_path -hold -through $scan_lockup -to [get_clocks clk_core]
}
