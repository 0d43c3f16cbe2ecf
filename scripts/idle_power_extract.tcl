# Typical parasitics for idle power

# Read the routed layout
read_lef $::env(POWER_TECH_LEF)
foreach lef $::env(POWER_CELL_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)

# Extract with the platform's rules and write the SPEF
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(POWER_RC_RULES)
write_spef $::env(POWER_SPEF)
puts "idle-power: extracted [llength [get_nets *]] nets to $::env(POWER_SPEF)"
