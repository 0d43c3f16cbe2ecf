# Scan replacement rules

# Scan twin of each flop that synthesis may use
set ::scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# The clock switch and the reset synchronizers stay off the chains: the switch
# runs on its own source clocks and holds clk_core, and the reset
# synchronizers are bypassed in scan test.
set ::scan_excluded {u_clock_switch.* u_core_reset_sync.* u_adc_reset_sync.* u_core_capture_reset_sync.*}

# Flops that become scan flops
proc scan_candidates {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {![dict exists $::scan_twin [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set excluded 0
        foreach pattern $::scan_excluded {
            if {[string match $pattern $name]} { set excluded 1 }
        }
        if {!$excluded} { lappend found $inst }
    }
    return $found
}
