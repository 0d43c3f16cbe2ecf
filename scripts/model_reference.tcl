# Reference timing for a block model

# Read the settings
# The corner, mode constraints and sample of ports come from
# scripts/check_timing_model.py, which names the corner from the model's
# file name. This session is not the one that wrote the model.
foreach name {REFERENCE_CORNER REFERENCE_NETLIST REFERENCE_SPEF REFERENCE_SDC REFERENCE_PORTS REFERENCE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "model reference: FAIL: $name is not set"
        exit 1
    }
}
source [file dirname [info script]]/../flow/view_corners.tcl

# Read the corner's libraries, the hand-off netlist and the corner's parasitics
read_corner_libraries $::env(REFERENCE_CORNER)
read_verilog $::env(REFERENCE_NETLIST)
link_design comino_acq
read_spef $::env(REFERENCE_SPEF)
puts "model reference: [llength [get_cells *]] instances, $::env(REFERENCE_CORNER) corner, [file tail $::env(REFERENCE_SPEF)]"

# Read the mode's constraints
# The load is set to the one that the model is read at, so that both sides
# see the same output load.
read_sdc $::env(REFERENCE_SDC)
set_load 0.010 [all_outputs]

# Read the sample
set stream [open $::env(REFERENCE_PORTS)]
set sample [split [string trim [read $stream]] \n]
close $stream
set out [open $::env(REFERENCE_OUT) w]

# Time the clock-to-output arcs
# Each output's early and late arrival after a rising clock edge at time 0,
# for every clock that reaches it; the source clock's own derived clocks
# (clk_core, clk_core_out) carry its latency from the port.
foreach line $sample {
    lassign $line kind port clock
    if {$kind ne "output"} continue
    # The body runs in a frame of its own, so the port goes by a global.
    set ::reference_port $port
    with_output_to_variable text { report_arrival -digits 6 [get_ports $::reference_port] }
    set found 0
    foreach row [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $row -> edge_clock rise_early rise_late fall_early fall_late]} {
            foreach {edge early late} [list rise $rise_early $rise_late fall $fall_early $fall_late] {
                if {$early ne "---"} {
                    puts $out "output\t$port\t$clock\t$edge_clock\t$edge\t$early\t$late"
                    set found 1
                }
            }
        }
    }
    if {!$found} {
        puts $out "output\t$port\t$clock\t-\t-\t-\t-"
    }
}

# Time the whole block once before the input delays change, since a path
# search right after set_input_delay on an untimed design crashes the session.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set constrained {}
foreach line $sample {
    lassign $line kind port clock
    if {$kind eq "input"} { lappend constrained $port $clock }
}
foreach {port clock} $constrained {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
}
foreach {port clock} $constrained {
    foreach side {max min} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
            puts $out "input\t$port\t$clock\t$side\t-"
            continue
        }
        set end [lindex $ends 0]
        set arrival [$end data_arrival_time]
        set capture [$end target_clk_delay]
        set margin [$end margin]
        if {$side eq "max"} {
            set value [expr {($arrival - $capture + $margin) * 1e9}]
        } else {
            set value [expr {($capture + $margin - $arrival) * 1e9}]
        }
        puts $out [format "input\t%s\t%s\t%s\t%.6f\t%s" $port $clock $side $value [get_full_name [$end pin]]]
    }
}
close $out
puts "model reference: wrote $::env(REFERENCE_OUT)"
