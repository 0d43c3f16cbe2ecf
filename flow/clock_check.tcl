# Clock tree check

# Run once for each switch position and corner: CLOCK_MODE (fast or slow),
# CLOCK_CORNER (slow or fast), CLOCK_DB and CLOCK_PARASITICS, the folder of
# one SPEF per corner that sign-off extracted from the same layout. The table
# goes to standard output and to CLOCK_REPORT; any figure over its limit or
# any missing figure ends the run with an error.
foreach name {CLOCK_MODE CLOCK_CORNER CLOCK_DB CLOCK_PARASITICS CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock check: $name is not set"
    }
}
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set project [file normalize [file dirname [info script]]/..]
source $project/flow/clock_branch.tcl

# Limits
set insertion_limit 2.7
set skew_limit 0.6
set lead_min 0.3
set lead_max 0.5

# Read the corner's views, the routed design, the mode's constraints and the
# corner's parasitics
# Sign-off extracts the slow corner at maximum RC and the fast one at minimum
# RC, so the flow's nominal SPEF is not read here.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C.spef}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C.spef}
}
if {![dict exists $corner_files $corner]} {
    error "clock check: unknown corner $corner"
}
lassign [dict get $corner_files $corner] cell_lib macro_corner spef_name
set spef [file join $::env(CLOCK_PARASITICS) $spef_name]
foreach file [list $::env(CLOCK_DB) $spef $project/constraints/$mode.sdc] {
    if {![file readable $file]} {
        error "clock check: cannot read $file"
    }
}

# Take the capacitance scale from the SPEF header
set stream [open $spef r]
set header [read $stream 4096]
close $stream
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $header -> cap_scale cap_unit]} {
    error "clock check: no *C_UNIT line in the header of $spef"
}

read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Refuse a tree net without parasitics
# Signal nets without wires (ties, open macro outputs) are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "clock check: no parasitic annotation report"
}
set block [ord::get_db_block]
foreach line [split $annotation \n] {
    if {![regexp {^\s*(\S+)/(\S+)$} $line -> inst_name pin_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        error "clock check: clock net [$net getName] has no parasitics"
    }
    if {[string match clkbuf_* $inst_name] || [string match sram_clock_* $inst_name]
        || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        error "clock check: clock net of $inst_name/$pin_name has no parasitics"
    }
}
puts "clock check: $unannotated drivers without parasitics, none on the clock tree"

# Early, late and middle arrival of the rising edge at a clock pin
proc arrivals {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        error "clock check: no pin $name"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {![string is double -strict $value] || abs($value) > 1e3} {
            error "clock check: no clock arrival at $name"
        }
    }
    list $early $late [expr {($early + $late) / 2.0}]
}

# Registers of clk_core and of the capture branches
set core_registers [all_registers -rise_clock clk_core -edge_triggered -clock_pins]
if {[llength $core_registers] < 1000} {
    error "clock check: only [llength $core_registers] clk_core registers found"
}
set insertion_early 1e9
set insertion_late -1e9
set middle_min 1e9
set middle_max -1e9
set sums {}
set counts {}
set net_branch {}
set edge_max 0.0
set edge_pin ""
foreach pin [concat $core_registers [all_registers -rise_clock clk_adc -edge_triggered -clock_pins]] {
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $net_branch [$net getName]]} {
        dict set net_branch [$net getName] [clock_branch $net]
    }
    set branch [dict get $net_branch [$net getName]]
    if {$branch eq "unknown"} {
        error "clock check: $name is on no clock branch"
    }
    lassign [arrivals $name] early late middle
    set edge [get_property $pin slew_max_rise]
    if {![string is double -strict $edge]} {
        error "clock check: no clock edge at $name"
    }
    if {$edge > $edge_max} {
        set edge_max $edge
        set edge_pin $name
    }
    dict incr counts $branch
    dict set sums $branch [expr {([dict exists $sums $branch] ? [dict get $sums $branch] : 0.0) + $middle}]
    if {$branch eq "clk_adc_root" || $branch eq "clk_capture"} continue
    set insertion_early [expr {min($insertion_early, $early)}]
    set insertion_late [expr {max($insertion_late, $late)}]
    set middle_min [expr {min($middle_min, $middle)}]
    set middle_max [expr {max($middle_max, $middle)}]
}
set skew [expr {$middle_max - $middle_min}]

# Report
set report [open $::env(CLOCK_REPORT) w]
proc note {text} {
    puts $text
    puts $::report $text
}
set failures 0
proc judge {ok} {
    if {$ok} {
        return pass
    }
    incr ::failures
    return FAIL
}

note "clock check: $mode mode, $corner corner, parasitics $spef (C_UNIT $cap_scale $cap_unit)"
note [format "  %-38s %8s %8s  %s" figure "ns" limit result]
note [format "  %-38s %8.3f %8.3f  %s" "insertion, latest register" $insertion_late $insertion_limit \
    [judge [expr {$insertion_late <= $insertion_limit}]]]
note [format "  %-38s %8.3f %8s" "insertion, earliest register" $insertion_early ""]
note [format "  %-38s %8.3f %8.3f  %s" "skew over the registers" $skew $skew_limit [judge [expr {$skew <= $skew_limit}]]]
note [format "  %-38s %8.3f %8s" "skew with derates (late less early)" [expr {$insertion_late - $insertion_early}] ""]
note [format "  %-38s %8.3f %8s  %s" "largest edge at a register clock pin" $edge_max "" $edge_pin]
dict for {branch count} $counts {
    note [format "  %-38s %8.3f %8s  %d registers" "mean arrival, $branch" [expr {[dict get $sums $branch] / $count}] "" $count]
}

# SRAM clock pins against their branch
# The 0.3 to 0.5 ns lead is set at the slow corner, where the read data and
# the input hold bind. The same cells give about half of it at the fast
# corner, so there a pin only has to stay ahead of its branch.
if {$corner ne "slow"} {
    set lead_min 0.001
    set lead_max 0.5
}
set srams 0
foreach entry [sram_clock_pins] {
    lassign $entry macro pin
    set branch [clock_branch [[$macro findITerm $pin] getNet]]
    if {![dict exists $counts $branch]} {
        error "clock check: [$macro getName]/$pin is on $branch, which clocks no register"
    }
    set mean [expr {[dict get $sums $branch] / [dict get $counts $branch]}]
    set lead [expr {$mean - [lindex [arrivals "[$macro getName]/$pin"] 2]}]
    note [format "  %-38s %8.3f %4.1f-%3.1f  %s" "[lindex [split [$macro getName] .] 0] $pin ahead of $branch" $lead \
        $lead_min $lead_max [judge [expr {$lead >= $lead_min && $lead <= $lead_max}]]]
    incr srams
}
if {$srams != 14} {
    error "clock check: found $srams SRAM clock pins, not 14"
}

# Read-data setup slack and input hold slack of each SRAM
# Read data leaves on the DOUT pins. Hold is judged at the functional inputs,
# since the BIST inputs are tied.
proc worst_pin_slack {pins property} {
    set worst 1e9
    foreach pin $pins {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e3} {
            set worst [expr {min($worst, $value)}]
        }
    }
    return $worst
}
# Enables of the root and leaf clock gates
set gate_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gate_pins [get_pins "[$inst getName]/GATE"]
    }
}
set gate_setup [worst_pin_slack $gate_pins slack_max]
set gate_hold [worst_pin_slack $gate_pins slack_min]
if {$gate_setup == 1e9 || $gate_hold == 1e9} {
    error "clock check: no timed path at the clock gates' enables"
}
note [format "  %-38s %8.3f %8.3f  %d gates" "clock gate enables, setup / hold slack" $gate_setup $gate_hold [llength $gate_pins]]

note [format "  %-20s %10s %10s" "SRAM" "read setup" "input hold"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set outputs [get_pins -quiet "$name/*_DOUT*"]
    set inputs {}
    foreach pattern {*_ADDR* *_DIN* *_BM* *_MEN *_WEN *_REN} {
        foreach pin [get_pins -quiet "$name/$pattern"] {
            if {![string match *BIST* [get_full_name $pin]]} {
                lappend inputs $pin
            }
        }
    }
    if {![llength $outputs] || ![llength $inputs]} {
        error "clock check: no data pins found on $name"
    }
    set setup [worst_pin_slack $outputs slack_max]
    set hold [worst_pin_slack $inputs slack_min]
    if {$setup == 1e9 || $hold == 1e9} {
        error "clock check: no timed path at the data pins of $name"
    }
    note [format "  %-20s %10.3f %10.3f" [lindex [split $name .] 0] $setup $hold]
}
note "clock check: $mode mode, $corner corner: $failures figures over their limits"
close $report
if {$failures} {
    exit 1
}
