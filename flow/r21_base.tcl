# Revision 2.1 base layers: stepping field and spare cells

source $::env(FLOW_DIR)/eco1_common.tcl
set ::new_cells {}
set ::lifted {}
record "revision 2.1: base-layer change on [file tail $::env(ECO_IN)]"
edits_begin

# Find the register-port flops of the read decode
set address {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend address [pin_net [find_register "u_regs.addr_q\[$bit\]"] Q]
}
foreach name {we_q req_q ack_q ack_prev_q mem_wait_q code_req_q sums_req_q} {
    set port($name) [pin_net [find_register u_regs.$name] Q]
}
set code_ack [pin_net [find_register "u_replica.host_stage_q\[2\]"] Q]
set sums_ack [pin_net [find_register "u_metric.host_stage_q\[2\]"] Q]

# Decode a read of STEPPING that rdata_q takes in this cycle
# It is the read-word branch of rdata_q: an accepted access, no host memory
# acknowledge, no write, at address 0x12.
proc decode_gate {master name output inputs} {
    set gate [new_cell $master step_${name}_gate]
    set net [new_net step_$name]
    foreach {pin input} $inputs {
        join_pin $gate $pin $input
    }
    join_pin $gate $output $net
    return $net
}
set high_zero [decode_gate sg13g2_nor3_1 address_high_zero Y [list A [lindex $address 7] B [lindex $address 6] \
    C [lindex $address 5]]]
set low_zero [decode_gate sg13g2_nor3_1 address_low_zero Y [list A [lindex $address 3] B [lindex $address 2] \
    C [lindex $address 0]]]
set port_free [decode_gate sg13g2_nor4_1 read_port_free Y [list A $port(ack_q) B $port(ack_prev_q) \
    C $port(mem_wait_q) D $port(we_q)]]
set host_idle [decode_gate sg13g2_a22oi_1 read_host_idle Y [list A1 $port(code_req_q) A2 $code_ack \
    B1 $port(sums_req_q) B2 $sums_ack]]
set read_word [decode_gate sg13g2_and4_1 read_word X [list A $port(req_q) B $port_free C $host_idle D $high_zero]]
set step_read [decode_gate sg13g2_and4_1 read_stepping X [list A $read_word B $low_zero C [lindex $address 4] \
    D [lindex $address 1]]]

# Tie each stepping bit to its own pair
# The bit's net is on the tie-high or the tie-low cell of its pair, so a
# later revision changes a bit by moving that one connection.
set stepping $::env(STEPPING)
set step_cells {}
for {set bit 0} {$bit < 4} {incr bit} {
    set high [new_cell sg13g2_tiehi step_bit${bit}_hi]
    set low [new_cell sg13g2_tielo step_bit${bit}_lo]
    set net [new_net step_bit$bit]
    if {($stepping >> $bit) & 1} {
        join_pin $high L_HI $net
    } else {
        join_pin $low L_LO $net
    }
    lappend step_cells $high $low

    # Add the bit to the read data
    set flop [find_register "u_regs.rdata_q\[$bit\]"]
    set old [pin_net $flop D]
    set gate [new_cell sg13g2_a21o_1 step_rdata_next${bit}_gate]
    set next [new_net step_rdata_next$bit]
    join_pin $gate A1 $step_read
    join_pin $gate A2 $net
    join_pin $gate B1 $old
    join_pin $gate X $next
    join_pin $flop D $next
    record "  [$flop getName] D: [$old getName] -> [$next getName], STEPPING bit $bit = [expr {($stepping >> $bit) & 1}]"
}
global_connect

# Place the stepping logic beside the read data
# Each tie pair goes beside the gate that reads its bit.
set clock_net [pin_net [find_register u_regs.start_q] CLK]
set skip_nets [list [$clock_net getName]]
set logic_cells [lmap inst $::new_cells {expr {[lsearch -exact $step_cells $inst] < 0 ? $inst : [continue]}}]
place_new_cells $logic_cells $skip_nets
for {set bit 0} {$bit < 4} {incr bit} {
    set location [[find_inst step_rdata_next${bit}_gate] getLocation]
    foreach side {hi lo} {
        set place [place_near [find_inst step_bit${bit}_$side] {*}$location]
        record [format "  placed %-40s %-18s at %.2f %.2f" step_bit${bit}_$side \
            [[[find_inst step_bit${bit}_$side] getMaster] getName] \
            [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
    }
}
set stepping_added [llength $::new_cells]

# Spare cells of each cluster
# Every input is tied low, the flop's reset high, and no output is
# connected. The tie-low cells each take at most eight pins, the library's
# fanout limit. The buffer is of the clock tree's leaf size, so a fix can
# also drive a new leaf with it, and the diode mends an antenna of a long
# new route without a new cell.
set spare_mix {
    flop sg13g2_sdfrbpq_1 1 {CLK D SCE SCD}
    inv sg13g2_inv_1 2 {A}
    nand2 sg13g2_nand2_1 1 {A B}
    nor2 sg13g2_nor2_1 1 {A B}
    a22oi sg13g2_a22oi_1 1 {A1 A2 B1 B2}
    mux2 sg13g2_mux2_1 1 {A0 A1 S}
    xnor2 sg13g2_xnor2_1 1 {A B}
    buf2 sg13g2_buf_2 1 {A}
    diode sg13g2_antennanp 1 {A}
}
set dbu [$tech getDbUnitsPerMicron]
set centres {}
set stream [open $::env(SPARE_CENTRES)]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(c\d+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> name x y]} {
        lappend centres $name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
}
close $stream
if {![llength $centres]} {
    eco_fail "no cluster centres in $::env(SPARE_CENTRES)"
}
index_rows
set spares {}
foreach {cluster x y} $centres {
    set low_pins {}
    set cells {}
    foreach {kind master count pins} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [new_cell $master spare_${cluster}_${kind}_$index]
            lappend cells $inst
            foreach pin $pins {
                lappend low_pins $inst $pin
            }
        }
    }
    set high [new_cell sg13g2_tiehi spare_${cluster}_tiehi_0]
    set high_net [new_net spare_${cluster}_high_0]
    join_pin $high L_HI $high_net
    join_pin [lindex $cells 0] RESET_B $high_net
    lappend cells $high
    set ties [expr {([llength $low_pins] / 2 + 7) / 8}]
    for {set index 0} {$index < $ties} {incr index} {
        set low [new_cell sg13g2_tielo spare_${cluster}_tielo_$index]
        set net [new_net spare_${cluster}_low_$index]
        join_pin $low L_LO $net
        lappend cells $low
        foreach {inst pin} [lrange $low_pins [expr {$index * 16}] [expr {$index * 16 + 15}]] {
            join_pin $inst $pin $net
        }
    }

    # Place the cluster about its centre
    foreach inst $cells {
        place_near $inst $x $y
        $inst setDoNotTouch 1
        lappend spares $inst
    }
    set box_x {}
    set box_y {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend box_x [$box xMin] [$box xMax]
        lappend box_y [$box yMin] [$box yMax]
    }
    record [format "  cluster %s at %.1f %.1f: %d cells within %.1f x %.1f um" $cluster [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [llength $cells] \
        [expr {([tcl::mathfunc::max {*}$box_x] - [tcl::mathfunc::min {*}$box_x]) / double($dbu)}] \
        [expr {([tcl::mathfunc::max {*}$box_y] - [tcl::mathfunc::min {*}$box_y]) / double($dbu)}]]
}
foreach inst $step_cells {
    $inst setDoNotTouch 1
}
global_connect

# Route what changed
set changed [route_edits $::edit_state]
set counts {}
foreach inst $::new_cells {
    dict incr counts [[$inst getMaster] getName]
}
record "added [llength $::new_cells] cells: $stepping_added for the stepping field,\
    [llength $spares] in [expr {[llength $centres] / 3}] spare clusters"
foreach master [lsort [dict keys $counts]] {
    record [format "  %-20s %5d" $master [dict get $counts $master]]
}
set lifted_counts {}
foreach name $::lifted {
    dict incr lifted_counts $name
}
record "lifted for the new cells: [dict size $lifted_counts] kinds, [llength $::lifted] cells ($lifted_counts)"
record "nets routed again: [llength $::touched_nets]"
write_db $::env(ECO_OUT)
