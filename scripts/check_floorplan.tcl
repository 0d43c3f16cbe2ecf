# Floorplan and scan check

# Run from the project root with openroad: CHECK_DEF names the placed DEF
# (default build/flow/results/ihp-sg13g2/comino_acq/base/3_place.def) and
# CHECK_CONFIG the flow's settings (default flow/config.mk).
set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}
proc pass {text} {
    puts "ok:   $text"
}

# Read the flow's settings
# A revision's own settings (CHECK_CONFIG) include those of 1.0 and change
# some of them, so they are read on top.
set settings {}
set configs [list flow/config.mk]
if {[info exists ::env(CHECK_CONFIG)] && $::env(CHECK_CONFIG) ne "flow/config.mk"} {
    lappend configs $::env(CHECK_CONFIG)
}
foreach file $configs {
    if {![file readable $file]} {
        fail "cannot read $file"
        continue
    }
    set config [open $file]
    foreach line [split [read $config] \n] {
        if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}
foreach {name wanted} {CORE_UTILIZATION_TARGET 0.53 CORE_ASPECT_WIDTH 1.4 MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
    if {![dict exists $settings $name]} {
        fail "the settings give no $name"
    } elseif {[dict get $settings $name] ne $wanted} {
        fail "the settings give $name as [dict get $settings $name], not $wanted"
    } else {
        pass "$name is $wanted"
    }
}

# Read the layout
set def build/flow/results/ihp-sg13g2/comino_acq/base/3_place.def
if {[info exists ::env(CHECK_DEF)]} {
    set def $::env(CHECK_DEF)
}
if {![file readable $def]} {
    puts "FAIL: cannot read $def"
    exit 1
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}

# Utilization and outline
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {$utilization > 0.70} {
    fail [format "utilization %.1f%% lies above 70%%" [expr {100 * $utilization}]]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
}
if {![dict exists $settings CORE_OUTLINE]} {
    fail "the settings give no CORE_OUTLINE"
} else {
    lassign [dict get $settings CORE_OUTLINE] frozen_width frozen_height
    if {abs([um [$core dx]] - $frozen_width) > 0.001 || abs([um [$core dy]] - $frozen_height) > 0.001} {
        fail [format "core %.2f by %.2f um differs from the frozen outline %s by %s um" [um [$core dx]] [um [$core dy]] $frozen_width $frozen_height]
    } else {
        pass "core held at the frozen outline $frozen_width by $frozen_height um"
    }
}
if {abs($aspect - 1.4) > 0.01} {
    fail [format "core aspect %.3f is not 1.4" $aspect]
} else {
    pass [format "core %.1f by %.1f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
}

# Macros: orientation by the floorplan table
set orientations {
    u_cap_ram0 MX u_cap_ram1 R0 u_cap_ram2 MX u_cap_ram3 R0 u_ps_ram0 R0 u_ps_ram1 R0
    u_code_ram0 MX u_code_ram1 MX u_nc_ram MX
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] .] 0] $inst
    }
}
dict for {wrapper orientation} $orientations {
    if {![dict exists $macros $wrapper]} {
        fail "no macro in $wrapper"
        continue
    }
    set actual [[dict get $macros $wrapper] getOrient]
    if {$actual ni {R0 MX}} {
        fail "$wrapper is placed $actual; only R0 and MX are allowed"
    } elseif {$actual ne $orientation} {
        fail "$wrapper is placed $actual, not $orientation, so its pins face away from its logic"
    } else {
        pass "$wrapper $actual"
    }
}
if {[dict size $macros] != 9} {
    fail "[dict size $macros] macros, not 9"
}

# Keep-outs: 15 um at a capture macro's pins, 60 um at other pins, 20 um elsewhere
proc keep_out {wrapper inst} {
    set box [$inst getBBox]
    set pin [expr {[string match u_cap_ram* $wrapper] ? 15.0 : 60.0}]
    set south [expr {[$inst getOrient] eq "R0" ? $pin : 20.0}]
    set north [expr {[$inst getOrient] eq "R0" ? 20.0 : $pin}]
    list [expr {[um [$box xMin]] - 20.0}] [expr {[um [$box yMin]] - $south}] \
        [expr {[um [$box xMax]] + 20.0}] [expr {[um [$box yMax]] + $north}]
}
set intruders 0
dict for {wrapper inst} $macros {
    lassign [keep_out $wrapper $inst] x1 y1 x2 y2
    foreach cell $cells {
        set box [$cell getBBox]
        if {[um [$box xMax]] > $x1 && [um [$box xMin]] < $x2 && [um [$box yMax]] > $y1 && [um [$box yMin]] < $y2} {
            if {$intruders < 5} {
                fail "[$cell getName] lies in the keep-out of $wrapper"
            }
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells in keep-outs"
} else {
    pass "no cell in a macro keep-out"
}

# Capture channels
foreach {low high} {u_cap_ram0 u_cap_ram1 u_cap_ram2 u_cap_ram3} {
    if {![dict exists $macros $low] || ![dict exists $macros $high]} continue
    set gap [expr {[um [[[dict get $macros $high] getBBox] yMin]] - [um [[[dict get $macros $low] getBBox] yMax]]}]
    if {$gap < 110.0} {
        fail [format "channel between %s and %s is %.1f um, under 110" $low $high $gap]
    } else {
        pass [format "channel between %s and %s is %.1f um" $low $high $gap]
    }
}

# Free rows in each pin-facing gap
# Rows count from the keep-out at the pins to the keep-out of the next macro
# across the macro's width, or to the core edge.
set row_levels {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_levels [list [um [$box yMin]] [um [$box xMin]] [um [$box xMax]]]
}
dict for {wrapper inst} $macros {
    set box [$inst getBBox]
    set x1 [um [$box xMin]]
    set x2 [um [$box xMax]]
    lassign [keep_out $wrapper $inst] kx1 ky1 kx2 ky2
    set facing_north [expr {[$inst getOrient] eq "MX"}]
    if {$facing_north} {
        set from $ky2
        set to [um [$core yMax]]
    } else {
        set from [um [$core yMin]]
        set to $ky1
    }
    dict for {other other_inst} $macros {
        if {$other eq $wrapper} continue
        lassign [keep_out $other $other_inst] ox1 oy1 ox2 oy2
        if {$ox2 <= $x1 || $ox1 >= $x2} continue
        if {$facing_north && $oy1 >= $from} { set to [expr {min($to, $oy1)}] }
        if {!$facing_north && $oy2 <= $to} { set from [expr {max($from, $oy2)}] }
    }
    set levels {}
    foreach level $row_levels {
        lassign $level y rx1 rx2
        if {$y >= $from - 0.001 && $y + 3.78 <= $to + 0.001 && $rx2 > $x1 && $rx1 < $x2} {
            dict set levels $y 1
        }
    }
    set free [dict size $levels]
    if {$free == 0} {
        fail "no free row in the pin-facing gap of $wrapper"
    } else {
        pass [format "%s: %d free rows in its pin-facing gap (%.1f to %.1f um)" $wrapper $free $from $to]
    }
}

# Pin sides by the port table
set die [$block getDieArea]
proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box yMax] >= [$die yMax]} { return north }
        }
    }
    return none
}
set sides {
    fe_* west clk_adc west adc_rst_n west
    reg_* north peak_* north clk_core_out north
    clk_pll south clk_tcxo south clk_sel south por_n south rst_n south
    scan_* south test_mode south
}
set misplaced 0
set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_ports
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    set actual [edge_of $bterm]
    if {$wanted eq ""} {
        fail "port $name is not in the port table"
        incr misplaced
    } elseif {$actual ne $wanted} {
        fail "port $name is on the $actual edge, not $wanted"
        incr misplaced
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 6} {
                fail "port $name has a pin above Metal5"
                incr misplaced
            }
        }
    }
}
if {!$misplaced} {
    pass "$signal_ports signal ports on their edges, on Metal5 or below"
}

# Supply pins on TopMetal1, nothing on TopMetal2
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no supply net $name"
        continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
        }
    }
    set wire_layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} { dict set wire_layers [[$box getTechLayer] getName] 1 }
        }
    }
    if {[dict keys $pin_layers] ne "TopMetal1"} {
        fail "$name has pins on [dict keys $pin_layers], not on TopMetal1 alone"
    } elseif {[dict exists $wire_layers TopMetal2]} {
        fail "$name has grid wires on TopMetal2"
    } else {
        pass "$name pins on TopMetal1, grid on [lsort [dict keys $wire_layers]]"
    }
}

# Scan chains from scan_in to scan_out
# Repair may drive a load through an inverter pair, so inverters are
# followed too and only loads of the net's own polarity are returned. Hold
# repair on the routed design puts delay cells into the chains.
proc loads_through_buffers {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate4sd*_1 $master]} {
            lappend found {*}[loads_through_buffers [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend found {*}[loads_through_buffers [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        } elseif {!$inverted} {
            lappend found $iterm
        }
    }
    if {!$inverted} {
        foreach bterm [$net getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}
proc clock_branch {inst} {
    set net [[$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        switch -glob -- [$driver getName] {
            u_adc_test_mux.* { return adc }
            u_core_test_mux.* { return core }
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return none
}
# Spare flops of revision 2.1 stay off the chains and their enables
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        if {[string match spare_c*_flop_* [$inst getName]]} {
            incr spare_flops
            continue
        }
        dict set scan_flops [$inst getName] 0
    }
}
if {$spare_flops} {
    pass "$spare_flops spare flops set apart, off the chains and the scan enable"
}
set lengths {}
for {set i 0} {$i < 8} {incr i} {
    set bterm [$block findBTerm "scan_in\[$i\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$i\] is missing or open"
        continue
    }
    set net [$bterm getNet]
    set count 0
    set previous ""
    set ended 0
    while {!$ended} {
        set loads [loads_through_buffers $net]
        set next ""
        foreach load $loads {
            if {[string match "*odb::dbBTerm*" $load] || [catch {$load getMTerm}]} {
                if {[$load getName] eq "scan_out\[$i\]"} { set ended 1 }
                continue
            }
            set pin [[$load getMTerm] getName]
            set master [[[$load getInst] getMaster] getName]
            if {($pin eq "SCD" && [string match sg13g2_sdfrbp* $master]) || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
                set next [$load getInst]
            }
        }
        if {$ended} break
        if {$next eq ""} {
            fail "chain $i stops after $count flops at [expr {$previous eq "" ? "scan_in" : [$previous getName]}]"
            break
        }
        set name [$next getName]
        if {[string match sg13g2_sdfrbp* [[$next getMaster] getName]]} {
            if {[dict get $scan_flops $name]} {
                fail "$name is on two chains"
                break
            }
            dict set scan_flops $name 1
            incr count
            if {$previous ne "" && [string match sg13g2_sdfrbp* [[$previous getMaster] getName]] \
                    && [clock_branch $previous] ne [clock_branch $next]} {
                fail "chain $i passes from [$previous getName] to $name across clock branches without a lockup latch"
            }
        }
        if {$previous ne "" && [string match *meta_q* [$previous getName]]} {
            set second [expr {[[$next findITerm D] getNet] eq [[$previous findITerm Q] getNet]}]
            if {!$second} {
                fail "chain $i goes on from synchronizer stage [$previous getName] to $name, not to its second stage"
            }
        }
        set previous $next
        set net [[$next findITerm Q] getNet]
    }
    if {$ended} {
        if {$previous ne "" && [string match *meta_q* [$previous getName]]} {
            fail "chain $i ends on synchronizer stage [$previous getName]"
        }
        lappend lengths $count
    }
}
set unchained [llength [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]]
if {[llength $lengths] == 8} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > [tcl::mathfunc::max 2 [expr {[tcl::mathfunc::max {*}$lengths] / 50}]]} {
        fail "chain lengths $lengths differ by $spread"
    } else {
        pass "eight chains of $lengths flops"
    }
}
if {$unchained} {
    fail "$unchained scan flops are on no chain"
}
foreach name [dict keys $scan_flops] {
    if {[string match u_clock_switch.* $name] || [string match u_*reset_sync.* $name]} {
        fail "$name should stay off the chains"
    }
}

# Scan enables
set enable_loads [lmap load [loads_through_buffers [[$block findBTerm scan_en] getNet]] {
    expr {[catch {$load getMTerm}] ? [continue] : $load}
}]
set enabled [llength [lmap load $enable_loads { expr {[[$load getMTerm] getName] eq "SCE" ? $load : [continue]} }]]
set expected [expr {[dict size $scan_flops] + [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : [continue]} }]]}]
if {$enabled != $expected} {
    fail "scan_en reaches $enabled scan enables of $expected"
} else {
    pass "scan_en reaches all $enabled scan enables through buffers"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: passed"
