# Load and arrivals of one clock leaf

# LEAF_NET names the leaf, LEAF_DB the routed design, LEAF_PARASITICS the
# sign-off parasitics folder of that layout and LEAF_CORNER the corner. The
# fast mode's constraints time clk_core from clk_pll.
foreach name {LEAF_NET LEAF_DB LEAF_PARASITICS LEAF_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "leaf report: $name is not set"
    }
}
set project [file normalize [file dirname [info script]]/..]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C.spef}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C.spef}
}
lassign [dict get $corner_files $::env(LEAF_CORNER)] cell_lib macro_corner spef_name

# Read the corner's views, the design, the constraints and the parasitics
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $::env(LEAF_DB)
set ::clock_tree_built 1
read_sdc $project/constraints/fast.sdc
set_propagated_clock [all_clocks]
read_spef [file join $::env(LEAF_PARASITICS) $spef_name]

# Report the leaf's driver, load and sinks
set net [get_nets $::env(LEAF_NET)]
if {$net eq ""} {
    error "leaf report: no net $::env(LEAF_NET)"
}
report_net -digits 4 $net
set arrivals {}
foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        error "leaf report: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $late
    puts [format "leaf report: sink %-50s arrival %.3f / %.3f ns, edge %.3f ns" [get_full_name $pin] $early $late \
        [get_property $pin slew_max_rise]]
}
set driver [get_pins -of_objects $net -filter "direction == output"]
puts [format "leaf report: %s at the %s corner, driver %s, %d sinks, arrivals %.3f to %.3f ns, spread %.3f ns" \
    $::env(LEAF_NET) $::env(LEAF_CORNER) [get_full_name $driver] [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
