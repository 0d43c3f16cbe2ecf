# Core outline

source $::env(FLOW_DIR)/scan_rules.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Add what scan replacement will add
set scan_area 0.0
set scan_count 0
foreach inst [scan_candidates $block] {
    set master [$inst getMaster]
    set twin [$db findMaster [dict get $::scan_twin [$master getName]]]
    set scan_area [expr {$scan_area + (double([$twin getWidth]) - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr scan_count
}

# Show what the starting utilization and aspect would give for this netlist
set utilization $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT_WIDTH)
set total_area [expr {$cell_area + $scan_area + $macro_area}]
set core_area [expr {$total_area / $utilization}]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set derived_height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set derived_width [expr {ceil($derived_height * $aspect / $site_width) * $site_width}]

puts "core: standard cells      [format %10.0f $cell_area] um2"
puts "core: scan replacement  + [format %10.0f $scan_area] um2 ($scan_count flops)"
puts "core: macros            + [format %10.0f $macro_area] um2"
puts "core: total             = [format %10.0f $total_area] um2"
puts "core: at [expr {100 * $utilization}]% this netlist would take [format %.2f $derived_width] um by [format %.2f $derived_height] um"

# Hold the outline frozen at RTL freeze
# The outline was derived from the first synthesis at 26 taps and is part of
# the block's interface, so a later netlist changes the utilization instead.
lassign $::env(CORE_OUTLINE) width height
if {abs($width / $site_width - round($width / $site_width)) > 1e-6 || abs($height / $row_height - round($height / $row_height)) > 1e-6} {
    error "core: the frozen outline $width by $height um is off the site grid"
}
set start_utilization [expr {$total_area / ($width * $height)}]
puts "core: frozen outline [format %.2f $width] um by [format %.2f $height] um (aspect [format %.3f [expr {$width / $height}]])"
puts "core: starting utilization with this netlist [format %.1f [expr {100 * $start_utilization}]]%"

# Refuse a core too low for the west column of macros
# Four capture macros with two 110 um channels and a 20 um gap between backs,
# a 20 um keep-out, ten rows, the 60 um keep-out at the partial-sum macro's
# pins and that macro stand on top of each other there.
set capture [expr {double([[$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist] getHeight]) / $dbu}]
set partial [expr {double([[$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getHeight]) / $dbu}]
set column_height [expr {4 * $capture + 2 * 110.0 + 20.0 + 20.0 + 10 * $row_height + 60.0 + $partial}]
if {$height < $column_height} {
    error "core: $height um is lower than the $column_height um that the west column needs"
}

# Hand the outline to the floorplan step
# The margins are whole sites and rows, so that the core and the macros placed
# in it stay on the cell grid.
set margin_x [expr {ceil($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(DIE_MARGIN) / $row_height) * $row_height}]
set ::env(DIE_AREA) [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
puts "core: die $::env(DIE_AREA), core $::env(CORE_AREA)"
