# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Find the clock branch of a flop
# Walk up its clock net through buffers, inverters and clock gates to one of
# the two test muxes.
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} break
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
    error "scan: no clock branch found for [$inst getName]"
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order by serpentine bands of rising y, alternating in x
proc serpentine {units band} {
    set keyed {}
    foreach unit $units {
        lassign [location [lindex $unit 0]] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc flop_count {units} {
    set count 0
    foreach unit $units { incr count [llength $unit] }
    return $count
}

# Collect the scan flops by branch
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        dict set flops $inst [clock_branch $inst]
    }
}
set total [dict size $flops]
puts "scan: $total scan flops"

# Keep a flop that only feeds the next flop of its branch right ahead of it
# This keeps each synchronizer's first stage in front of its second stage, so
# that no chain ends on a first stage.
set next {}
set has_previous {}
dict for {inst branch} $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [lindex $loads 0]
    set follower [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || $follower eq $inst} continue
    if {![dict exists $flops $follower] || [dict get $flops $follower] ne $branch} continue
    dict set next $inst $follower
    dict set has_previous $follower 1
}

# Group the flops into units that stay together
# Units start at flops that no other flop feeds alone; what is left after
# that lies on rings and starts where the walk first meets it.
set units {adc {} core {}}
set taken {}
set starts [lmap {inst branch} $flops { expr {[dict exists $has_previous $inst] ? [continue] : $inst} }]
foreach inst [concat $starts [dict keys $flops]] {
    if {[dict exists $taken $inst]} continue
    set unit {}
    set member $inst
    while {$member ne "" && ![dict exists $taken $member]} {
        lappend unit $member
        dict set taken $member 1
        set member [expr {[dict exists $next $member] ? [dict get $next $member] : ""}]
    }
    dict lappend units [dict get $flops $inst] $unit
}
set adc_units [serpentine [dict get $units adc] [expr {20 * $dbu}]]
set core_units [dict get $units core]
puts "scan: [flop_count $adc_units] capture-branch and [flop_count $core_units] core-branch flops"

# Cut the core branch into eight strips by x, chain 0 holding the capture flops too
set target [expr {double($total) / $chain_count}]
set by_x [lmap unit $core_units { list [lindex [location [lindex $unit 0]] 0] $unit }]
set by_x [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
set strips {}
set strip {}
set filled [flop_count $adc_units]
set chain 0
foreach unit $by_x {
    if {$filled >= round(($chain + 1) * $target) && $chain < $chain_count - 1} {
        lappend strips $strip
        set strip {}
        incr chain
    }
    lappend strip $unit
    incr filled [llength $unit]
}
lappend strips $strip

# Order each strip up its west half and down its east half
# Both ends of a chain then lie near the scan pins on the south edge.
set chains {}
foreach strip $strips {
    set xs [lsort -integer [lmap unit $strip { lindex [location [lindex $unit 0]] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach unit $strip {
        if {[lindex [location [lindex $unit 0]] 0] < $middle} { lappend west $unit } else { lappend east $unit }
    }
    set up [serpentine $west [expr {20 * $dbu}]]
    set down [lreverse [serpentine $east [expr {20 * $dbu}]]]
    lappend chains [concat {*}$up {*}$down]
}

# Follow a port's net through its port buffers
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![[$inst getMaster] isCore] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm X] getNet]
    }
    return $net
}

proc new_inst {master name location} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in to scan_out
# The capture-branch flops come first in chain 0, behind scan_in[0], and the
# lockup latch, open while their clock is low, hands over to the core branch.
for {set i 0} {$i < $chain_count} {incr i} {
    set members [lindex $chains $i]
    if {$i == 0} {
        set members [concat {*}$adc_units $members]
    }
    set previous [port_net "scan_in\[$i\]"]
    if {$previous eq [[$block findBTerm "scan_in\[$i\]"] getNet]} {
        # Take the port through its own buffer, as every other port is
        set buffer [new_inst sg13g2_buf_4 "scan_in_buf_$i" [location [lindex $members 0]]]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "scan_in_buf_${i}_net"]
        [$buffer findITerm X] connect $previous
    }
    set last_adc [expr {$i == 0 ? [flop_count $adc_units] - 1 : -1}]
    set position 0
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
        if {$position == $last_adc} {
            # Hand over to the core branch through a latch open while the
            # capture clock is low
            set lockup [$block findInst scan_lockup_0]
            $lockup setLocation {*}[location $inst]
            $lockup setPlacementStatus PLACED
            [$block findInst scan_lockup_tie] setLocation {*}[location $inst]
            [$lockup findITerm GATE_N] connect [[$inst findITerm CLK] getNet]
            [$lockup findITerm D] connect $previous
            set previous [output_net $lockup Q]
        }
        incr position
    }

    # Replace the tie that holds scan_out low in the RTL
    set consumer [$block findBTerm "scan_out\[$i\]"]
    set at_port 1
    while {1} {
        set net [$consumer getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "scan: scan_out\[$i\] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set consumer [$driver findITerm A]
            set at_port 0
            continue
        }
        if {$master ne "sg13g2_tielo"} {
            error "scan: scan_out\[$i\] is driven by $master, not by a tie"
        }
        $consumer disconnect
        if {$at_port} {
            # Drive the port through its own buffer, as every other port is
            set buffer [new_inst sg13g2_buf_4 "scan_out_buf_$i" [location [lindex $members end]]]
            [$buffer findITerm A] connect $previous
            set previous [odb::dbNet_create $block "scan_out_buf_${i}_net"]
            [$buffer findITerm X] connect $previous
        }
        $consumer connect $previous
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
        break
    }
    puts "scan: chain $i holds [llength $members] flops"
}

# Drive every scan enable through a buffer tree
# The clock gates' test enables join the flops' scan enables as sinks. Groups
# of eight sinks, taken in serpentine order, share one buffer, level by level.
set root [port_net scan_en]
set sinks {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm; $iterm disconnect }
}
dict for {inst branch} $flops {
    lappend sinks [$inst findITerm SCE]
}
set level 0
while {[llength $sinks] > 8} {
    set keyed [serpentine [lmap sink $sinks { list [$sink getInst] $sink }] [expr {40 * $dbu}]]
    set drivers {}
    for {set k 0} {$k < [llength $keyed]} {incr k 8} {
        set group [lrange $keyed $k [expr {$k + 7}]]
        set x 0
        set y 0
        foreach entry $group {
            lassign [location [lindex $entry 0]] sx sy
            incr x $sx
            incr y $sy
        }
        set name "scan_en_buf_${level}_[expr {$k / 8}]"
        set buffer [new_inst sg13g2_buf_4 $name [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm X] connect $net
        foreach entry $group { [lindex $entry 1] connect $net }
        lappend drivers [$buffer findITerm A]
    }
    puts "scan: scan_en level $level, [llength $drivers] buffers for [llength $sinks] sinks"
    set sinks $drivers
    incr level
}
foreach sink $sinks { $sink connect $root }
