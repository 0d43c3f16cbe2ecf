# Clock tree report

# Times clk_core on the trial tree at the slow corner in one switch position:
# CLOCK_MODE names the mode's constraints (fast or slow).
set mode $::env(CLOCK_MODE)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC_DIR)/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival of the rising clk_core edge at a pin, early and late
proc arrival {pin} {
    with_output_to_variable text { report_arrival $pin }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    list $early $late
}

# Name the root gate whose branch clocks a pin
proc branch {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
            if {[regexp {^u_gate_[a-z]+\.} [$driver getName]]} {
                return [lindex [split [$driver getName] .] 0]
            }
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {[string match u_core_test_mux.* [$driver getName]]} {
            return root
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return unknown
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/4_clock_$mode.txt w]
proc note {text} {
    puts $text
    puts $::report $text
}

# Registers of clk_core
set early_min 1e9
set late_max -1e9
set sums {}
set counts {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {[[[$block findInst $name] getMaster] isBlock]} continue
    set times [arrival [get_full_name $pin]]
    if {![llength $times]} {
        error "clock_report: no clk_core arrival at [get_full_name $pin]"
    }
    lassign $times early late
    set early_min [expr {min($early_min, $early)}]
    set late_max [expr {max($late_max, $late)}]
    set gate [branch [[$block findInst $name] findITerm CLK]]
    dict incr counts $gate
    dict set sums $gate [expr {([dict exists $sums $gate] ? [dict get $sums $gate] : 0.0) + ($early + $late) / 2}]
}
note "clock: $mode mode, slow corner, clk_core from the block pin"
note [format "clock: insertion %.3f to %.3f ns at %d registers, skew %.3f ns (late less early, derates in)" \
    $early_min $late_max [tcl::mathop::+ {*}[dict values $counts]] [expr {$late_max - $early_min}]]
dict for {gate count} $counts {
    note [format "clock: branch %-16s %5d registers, mean arrival %.3f ns" $gate $count [expr {[dict get $sums $gate] / $count}]]
}

# SRAM clock pins against the registers of their branch
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set gate [branch $iterm]
        set times [arrival "[$inst getName]/$pin"]
        if {![llength $times] || ![dict exists $counts $gate]} continue
        lassign $times early late
        set offset [expr {($early + $late) / 2 - [dict get $sums $gate] / [dict get $counts $gate]}]
        note [format "clock: %-22s %-6s on %-16s arrives %.3f ns, %+.3f ns from its branch" [$inst getName] $pin $gate [expr {($early + $late) / 2}] $offset]
    }
}
# Time the data paths on the trial tree, before any repair
note [format "clock: worst setup slack %.3f ns, worst hold slack %.3f ns at the slow corner" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
report_clock_skew -clock clk_core >> $::env(REPORTS_DIR)/4_clock_$mode.txt
close $report
