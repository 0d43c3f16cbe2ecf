# Macros, keep-outs and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die [$block getDieArea]
set ::die_height [expr {double([$die dy]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# Floorplan of the plan, drawn on a 2,120 by 1,515 um core
# Each row: wrapper, orientation, lower-left x and y on that core. Macros on
# the north and east edges stay flush with them and the code macros keep
# their share of the width. The capture column keeps its heights, so that both
# capture channels stay 110 um wide.
set plan_width 2120.0
set plan_height 1515.0
set macro_plan {
    u_cap_ram0  MX    0.0    0.0
    u_cap_ram1  R0    0.0  330.0
    u_cap_ram2  MX    0.0  570.0
    u_cap_ram3  R0    0.0  900.0
    u_ps_ram0   R0    0.0 1323.0
    u_ps_ram1   R0 1335.0 1323.0
    u_code_ram0 MX  740.0    0.0
    u_code_ram1 MX  997.0    0.0
    u_nc_ram    MX 1434.0    0.0
}

# Find each macro by its wrapper
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] .] 0] $inst
    }
}
if {[dict size $macros] != 9} {
    error "floorplan: found [dict size $macros] macros, not 9: [dict keys $macros]"
}

# Place the macros on the site and row grid
foreach {wrapper orientation plan_x plan_y} $macro_plan {
    if {![dict exists $macros $wrapper]} {
        error "floorplan: no macro in $wrapper"
    }
    set inst [dict get $macros $wrapper]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$plan_x + $width > $plan_width - 1.0} {
        set x [expr {$core_width - $width}]
        set x [expr {floor($x / $site_width) * $site_width}]
    } else {
        set x [expr {round($plan_x * $core_width / $plan_width / $site_width) * $site_width}]
    }
    if {$plan_y + $height > $plan_height - 1.0} {
        set y [expr {floor(($core_height - $height) / $row_height) * $row_height}]
    } else {
        set y [expr {ceil($plan_y / $row_height) * $row_height}]
    }
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-12s %s at (%8.2f, %8.2f) core, %7.2f by %6.2f um" $wrapper $orientation $x $y $width $height]
}

# Keep cells clear of the macros
source $::env(FLOW_DIR)/keepouts.tcl
foreach inst [dict values $macros] {
    lassign [keep_out $inst] x1 y1 x2 y2
    set region [list [expr {max($core_x, $x1)}] [expr {max($core_y, $y1)}] \
        [expr {min($core_x + $core_width, $x2)}] [expr {min($core_y + $core_height, $y2)}]]
    create_blockage -region $region -inst [$inst getName]
}

# Pins: front end west at the mouth of the lower capture channel
proc place_row {names layer edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / max(1, $count - 1)}]
    set i 0
    foreach name $names {
        set at [expr {$from + $i * $step}]
        switch $edge {
            west  { set location [list 0 $at] }
            north { set location [list $at $::die_height] }
            south { set location [list $at 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr i
    }
    puts [format "floorplan: %2d pins on the %s edge from %.1f to %.1f um" $count $edge $from $to]
}

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

proc macro_edge {inst side} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$box $side]) / $dbu}]
}

set channel_low [expr {[macro_edge [dict get $macros u_cap_ram0] yMax] + 15.0}]
set channel_high [expr {[macro_edge [dict get $macros u_cap_ram1] yMin] - 15.0}]
set front_end [concat clk_adc adc_rst_n fe_strobe [bits fe_i 2] [bits fe_q 2]]
place_row $front_end Metal3 west [expr {$channel_low + 10.0}] [expr {$channel_high - 10.0}]

# Pins: register port and peak link north between the partial-sum macros
set north_low [expr {[macro_edge [dict get $macros u_ps_ram0] xMax] + 30.0}]
set north_high [expr {[macro_edge [dict get $macros u_ps_ram1] xMin] - 30.0}]
set north_pins [concat [bits reg_addr 8] [bits reg_wdata 32] reg_req reg_we reg_ack reg_irq [bits reg_rdata 32] \
    clk_core_out peak_valid peak_ready [bits peak_data 64]]
place_row $north_pins Metal4 north $north_low $north_high

# Pins: clocks, resets and scan south between the code and non-coherent macros
set south_low [expr {[macro_edge [dict get $macros u_code_ram1] xMax] + 30.0}]
set south_high [expr {[macro_edge [dict get $macros u_nc_ram] xMin] - 30.0}]
set south_pins [concat [bits scan_in 8] scan_clk test_mode scan_en clk_pll clk_tcxo clk_sel por_n rst_n [bits scan_out 8]]
place_row $south_pins Metal4 south $south_low $south_high

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}

# Add the scan lockup latch, whose exception later steps must read
source $::env(FLOW_DIR)/scan_lockup.tcl
