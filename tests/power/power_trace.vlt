`verilator_config

// Trace the netlist's nets, not the cells' pins and insides
tracing_off -file "*/cells.v"
tracing_off -file "*/sg13g2_sram/verilog/*"
tracing_off -file "*/tests/power/*"
