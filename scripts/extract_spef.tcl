# Parasitics of a routed DEF

# Read the flow's technology LEF, the cells and the macros
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {![file readable $::env(EXTRACT_DEF)]} {
    error "extract: cannot read $::env(EXTRACT_DEF)"
}
read_def $::env(EXTRACT_DEF)

# Extract with the rules of the flow's final stage
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [get_nets *]] nets from $::env(EXTRACT_DEF) to $::env(EXTRACT_SPEF)"
