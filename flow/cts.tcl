# After the clock tree

source $::env(FLOW_DIR)/clock_branch.tcl
source $::env(FLOW_DIR)/clock_taps.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Clock the switch's flops from the source pins
# The tree builder balanced them with clk_core through a chain of buffers,
# which takes that time from the half period between an enable's falling-edge
# launch and its NAND gate. They only synchronize their inputs, so each keeps
# its own inverter, fed straight from the clock port.
set moved 0
foreach inst [$block getInsts] {
    if {![string match u_clock_switch.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set net [[$inst findITerm CLK] getNet]
    set inverter ""
    set port ""
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set port $net
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        if {[is_clock_inverter $driver]} {
            if {$inverter ne ""} break
            set inverter $driver
        } elseif {![is_clock_buffer $driver]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$inverter eq "" || $port eq ""} {
        error "clock: no inverter between [$inst getName] and a clock port"
    }
    set clock_pin [$inst findITerm CLK]
    set inverter_out [[$inverter findITerm Y] getNet]
    if {[$clock_pin getNet] ne $inverter_out} {
        $clock_pin disconnect
        $clock_pin connect $inverter_out
        incr moved
    }
    set inverter_in [$inverter findITerm A]
    if {[$inverter_in getNet] ne $port} {
        $inverter_in disconnect
        $inverter_in connect $port
        incr moved
    }
}

# Drop the buffers that only fed the switch
set removed [remove_unloaded_buffers]
puts "clock: switch flops on their source pins, $moved pins moved, $removed buffers removed"
foreach port {clk_pll clk_tcxo} {
    set net [[$block findBTerm $port] getNet]
    puts "clock: $port drives [llength [$net getITerms]] pins"
}

# Tap each SRAM clock pin ahead of its branch
# The macros' read data comes late and their inputs need long hold, so each
# clock pin gets its own large buffer, fed from the tree net whose arrival
# puts the pin 0.3 to 0.5 ns ahead of the branch's registers. The taps start
# on the pins' own leaf nets, and the routed tree is trimmed again after
# detailed routing.
set taps {}
foreach entry [sram_clock_pins] {
    lassign $entry macro pin
    set iterm [$macro findITerm $pin]
    set leaf [$iterm getNet]
    set branch [clock_branch $leaf]
    if {$branch eq "unknown"} {
        error "clock: [$macro getName]/$pin is on no branch"
    }

    set name "sram_clock_tap_[dict size $taps]"
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    $iterm disconnect
    $iterm connect $out
    [$buffer findITerm X] connect $out
    set distance [place_tap $buffer $leaf $iterm]
    dict set taps $name [dict create macro $macro pin $pin branch $branch buffer $buffer \
        source $leaf distance $distance pad 0 pad_delay 0.15 best [list $leaf 0] best_error 1e9]
}

# Legalize and time each round on placement estimates
proc placement_estimate {round} {
    detailed_placement
    estimate_parasitics -placement
}
set taps [tune_taps $taps 6 placement_estimate]

# Remove the shared buffers that no tap took, and the leaf buffers that only
# clocked a macro
puts "clock: [remove_unloaded_buffers] buffers without loads removed"
estimate_parasitics -placement
report_taps $taps

# Repair against the built tree
# The constraints are read again so that the port delays follow the tree.
# Their repair copy leaves scan_en and test_mode free, so that the shift
# paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
