# Clock branch lookup

# Driver of a net, or an empty string for a port or an undriven net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Delay cells count as buffers, since an SRAM tap may end in one
proc is_clock_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc is_clock_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

# Name the branch that clocks a net
# Walk up through buffers, inverters and leaf gates to a root clock gate or to
# one of the test muxes. The branch names are those of the clock plan (clk_corr behind
# u_gate_corr, and so on).
proc clock_branch {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return unknown
        }
        # The tree builder may copy a gate or a mux, and names the copy after it
        # A leaf gate inside a unit is passed through to its root gate.
        set name [$driver getName]
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
            if {[regexp {^u_gate_([a-z]+)\.} $name -> unit]} {
                return "clk_$unit"
            }
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {[string match *u_core_test_mux?u_mux* $name]} {
            return clk_root
        }
        if {[string match *u_adc_test_mux?u_mux* $name]} {
            return clk_adc_root
        }
        if {![is_clock_buffer $driver] && ![is_clock_inverter $driver]} {
            return unknown
        }
        set net [[$driver findITerm A] getNet]
    }
    return unknown
}

# Net at the head of a branch: the gate's output or the test mux's output
proc branch_head {branch} {
    set block [ord::get_db_block]
    switch -- $branch {
        clk_root { set inst [$block findInst u_core_test_mux.u_mux] ; set pin X }
        clk_adc_root { set inst [$block findInst u_adc_test_mux.u_mux] ; set pin X }
        default {
            set inst [$block findInst "u_gate_[string range $branch 4 end].u_icg"]
            set pin GCLK
        }
    }
    if {$inst eq "NULL"} {
        error "clock: no head instance for branch $branch"
    }
    return [[$inst findITerm $pin] getNet]
}

# Nets of a branch's own tree, from its head down through buffers
# Each entry is a net and the number of its loads.
proc branch_nets {branch} {
    set found {}
    set queue [list [branch_head $branch]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
        lappend found [list $net $loads]
    }
    return $found
}

# Clock pins of the SRAM macros, as instance and pin names
proc sram_clock_pins {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin {A_CLK B_CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend found [list $inst $pin]
            }
        }
    }
    return $found
}
