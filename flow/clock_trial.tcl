# Clock tree trial figures

# Run on a database behind the tree: TRIAL_DB. Prints the tree's cells by
# master, the cells and buffers between the clock pin and each sink, and the
# power of the clock network at the typical corner with every clock net at
# the clock's rate, so that trees on one placement can be compared.
foreach name {TRIAL_DB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock trial: $name is not set"
    }
}
set project [file normalize [file dirname [info script]]/..]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the typical corner and the fast mode
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc $project/constraints/fast.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Count the tree's buffers and inverters by master
set masters [dict create]
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict incr masters $master
            incr count
        }
    }
}
puts "clock trial: $count buffers and inverters, [lsort -stride 2 -index 0 $masters]"

# Count the cells and the buffers from the clock pin to each sink
# Clock gates pass the walk; registers and macros end it.
proc walk {net cells buffers} {
    global cell_depths buffer_depths
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match *lgcp* [$master getName]])} {
            dict incr cell_depths $cells
            dict incr buffer_depths $buffers
            continue
        }
        set buffer [regexp {^sg13g2_(buf|inv)_} [$master getName]]
        foreach out [$inst getITerms] {
            set next [$out getNet]
            if {[$out isOutputSignal] && $next ne "NULL" && [$next getSigType] eq "CLOCK"} {
                walk $next [expr {$cells + 1}] [expr {$buffers + $buffer}]
            }
        }
    }
}
set cell_depths [dict create]
set buffer_depths [dict create]
walk [[$block findBTerm clk_pll] getNet] 0 0
puts "clock trial: sinks by cells from clk_pll [lsort -integer -stride 2 -index 0 $cell_depths]"
puts "clock trial: sinks by buffers from clk_pll [lsort -integer -stride 2 -index 0 $buffer_depths]"

# Toggle every clock net at the clock's rate
# Gated branches count as always enabled, which overstates the workload's
# clock power but treats every tree alike.
set pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        lappend pins [get_pins -quiet [$iterm getName]]
    }
}
set_power_activity -pins [concat {*}$pins] -density [expr {2.0 / 8.333}] -duty 0.5
with_output_to_variable power { report_power -digits 5 }
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
    error "clock trial: no clock group in the power report"
}
puts [format "clock trial: clock network %.3f mW (internal %.3f, switching %.3f) at the typical corner" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
