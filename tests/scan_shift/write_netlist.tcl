# Netlist of a placed design

# Read the flow's technology LEF, since the placed DEF uses its via rules
read_lef $::env(SCAN_TECH_LEF)
foreach lef $::env(SCAN_CELL_LEFS) {
    read_lef $lef
}

read_def $::env(SCAN_DEF)
write_verilog $::env(SCAN_NETLIST)
puts "scan-shift: wrote $::env(SCAN_NETLIST)"
