# Comino-ACQ synthesis

# Usage: gatesyn tools/synth.tcl OUT_DIR [SOURCES..], from the project root.
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
if {![llength $sources]} {
    set sources [lsort [glob rtl/*.sv]]
}
file mkdir $out_dir
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
puts "synth: [llength $sources] sources into $out_dir"

set_thread_count 8

# Read the slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the layers, so that wires are estimated from the process
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells that later steps bring in
# Scan flops and the lockup latch come with scan insertion, clock gates only
# where the RTL places them and delay cells with hold repair. Flops stay at
# the smallest size, whose scan twins scan insertion uses.
set_dont_use {
    sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_buf_16 sg13g2_inv_16
}

# Keep every register of the RTL under its name and polarity
# Sign-off compares the netlist with the RTL register by register, so none may
# be merged, dropped or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and the fast-mode constraints
read_rtl -top comino_acq {*}$sources
read_sdc -read_dir /opt/signoff constraints/fast.sdc

# Build and report
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/comino_acq.v
puts "synth: wrote $out_dir/comino_acq.v"
