# Placed netlist for the equivalence check

# Drops the scan outputs, which the reference lacks. EQ_ODB and EQ_NETLIST
# name the placed database and the netlist to write.
read_db $::env(EQ_ODB)
set block [ord::get_db_block]
for {set i 0} {$i < 8} {incr i} {
    set port [$block findBTerm "scan_out\[$i\]"]
    if {$port eq "NULL"} {
        error "eqcheck: no port scan_out\[$i\]"
    }
    $port disconnect
    odb::dbBTerm_destroy $port
}
write_verilog $::env(EQ_NETLIST)
