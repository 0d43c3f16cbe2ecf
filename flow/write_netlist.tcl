# Netlist of a stage

# Write the Verilog of NETLIST_DB to NETLIST_FILE, without fill cells.
read_db $::env(NETLIST_DB)
set fill {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller]} {
            lappend fill [$master getName]
        }
    }
}
write_verilog -remove_cells $fill $::env(NETLIST_FILE)
puts "netlist: wrote $::env(NETLIST_FILE) from $::env(NETLIST_DB)"
