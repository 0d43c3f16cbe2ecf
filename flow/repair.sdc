# Repair constraints

# Fast mode with scan_en left free
# Hold repair then sees the shift paths from each flop to the next one's scan
# input, which the mode's own case analysis would hide.
source $::env(MODE_SDC_DIR)/fast.sdc
unset_case_analysis [get_ports scan_en]

# The tester clock beside the functional clocks
# With test_mode free both test muxes pass scan_clk as well, so hold repair
# also sees the paths between the capture and core branches that only shift
# mode times, such as the lockup latch. The tree is built, so a mux may carry
# two clocks here. The tester clock never runs with the functional ones.
unset_case_analysis [get_ports test_mode]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# The tester clock behind the core test mux as well
# The functional clk_core defined there stops scan_clk at the mux, which would
# hide the shift-mode paths from the capture branch into the core branch (the
# capture handshake's synchronizers) from hold repair.
create_generated_clock -name clk_core_shift -source [get_ports scan_clk] -master_clock scan_clk \
    -divide_by 1 -combinational -add [get_pins u_core_test_mux.u_mux/X]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core_shift]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core_shift]
set_clock_groups -physically_exclusive -group [get_clocks {scan_clk clk_core_shift}] \
    -group [get_clocks {clk_pll clk_tcxo clk_core clk_core_out clk_adc}]
