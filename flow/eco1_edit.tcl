# Revision 1.1 ECO: block count, report tag, STATUS and ID bits

source $::env(FLOW_DIR)/eco1_common.tcl
set ::new_cells {}
set ::lifted {}
set removed {}
record "revision 1.1: logic edits on [file tail $::env(ECO_IN)]"
edits_begin

# Find the register-port flops that the change joins
# start_q's D input is the accepted START, which also steps the count.
set start [find_register u_regs.start_q]
set clock_net [pin_net $start CLK]
set reset_net [pin_net $start RESET_B]
set scan_enable_net [pin_net $start SCE]
set accepted_net [pin_net $start D]
record "  START accepted: [$accepted_net getName], clock [$clock_net getName], reset [$reset_net getName]"

# Add the count flops
set count_nets {}
set count_flops {}
foreach bit {0 1 2} {
    set flop [new_cell sg13g2_sdfrbpq_1 "u_regs.block_q\[$bit\]\$_DFFE_PN0P_"]
    set net [new_net "u_regs.block_q\[$bit\]"]
    join_pin $flop Q $net
    join_pin $flop RESET_B $reset_net
    join_pin $flop SCE $scan_enable_net
    lappend count_nets $net
    lappend count_flops $flop
}

# Add the increment
# Each bit toggles when the START is accepted and every lower bit is 1.
set carry1 [new_net eco1_count_carry1]
set carry2 [new_net eco1_count_carry2]
set gate [new_cell sg13g2_and2_1 eco1_count_carry1_and]
join_pin $gate A $accepted_net
join_pin $gate B [lindex $count_nets 0]
join_pin $gate X $carry1
set gate [new_cell sg13g2_and2_1 eco1_count_carry2_and]
join_pin $gate A $carry1
join_pin $gate B [lindex $count_nets 1]
join_pin $gate X $carry2
foreach bit {0 1 2} toggle [list $accepted_net $carry1 $carry2] {
    set next [new_net "eco1_count_next$bit"]
    set gate [new_cell sg13g2_xor2_1 "eco1_count_next${bit}_xor"]
    join_pin $gate A [lindex $count_nets $bit]
    join_pin $gate B $toggle
    join_pin $gate X $next
    join_pin [lindex $count_flops $bit] D $next
}

# Move the tag inputs of the FIFO entries to the count
# Each entry's bits 63:61 took the report word's constant zeros from
# acq_validate in 1.0.
foreach entry {0 1 2} {
    foreach bit {0 1 2} {
        set index [expr {$entry * 64 + 61 + $bit}]
        set flop [find_register "u_report.store_q\[$index\]"]
        set old [pin_net $flop D]
        if {[$old getName] ne [db_name "u_validate.report_data_q\[[expr {61 + $bit}]\]"]} {
            eco_fail "[$flop getName] D is on [$old getName]"
        }
        join_pin $flop D [lindex $count_nets $bit]
        record "  [$flop getName] D: [$old getName] -> [[lindex $count_nets $bit] getName]"
    }
}

# Remove the report word's unread constant flops from their scan chains
# What each flop's output still drives is scan input of the next flop in its
# chain, which then takes the removed flop's own scan input.
set tie_nets {}
foreach bit {61 62 63} {
    set flop [find_register "u_validate.report_data_q\[$bit\]"]
    set scan_in [pin_net $flop SCD]
    set output [pin_net $flop Q]
    lappend tie_nets [pin_net $flop D]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $flop} continue
        if {[[$iterm getMTerm] getName] ne "SCD"} {
            eco_fail "[$output getName] still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set next [$iterm getInst]
        join_pin $next SCD $scan_in
        record "  [$next getName] SCD: [$output getName] -> [$scan_in getName]"
    }
    lappend removed "[$flop getName] [[$flop getMaster] getName]"
    odb::dbInst_destroy $flop
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
    }
}

# Remove the tie cell that held their inputs at 0
foreach net [lsort -unique $tie_nets] {
    set loads {}
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    if {[llength $loads]} {
        record "  [$net getName] keeps [llength $loads] loads and its tie cell"
        continue
    }
    foreach tie $ties {
        lappend removed "[$tie getName] [[$tie getMaster] getName]"
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

# Find the read-side flops of the register port
set address {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend address [pin_net [find_register "u_regs.addr_q\[$bit\]"] Q]
}
foreach name {we_q req_q ack_q ack_prev_q mem_wait_q code_req_q sums_req_q} {
    set port($name) [pin_net [find_register u_regs.$name] Q]
}
set code_ack [pin_net [find_register "u_replica.host_stage_q\[2\]"] Q]
set sums_ack [pin_net [find_register "u_metric.host_stage_q\[2\]"] Q]

# Decode a read of ID or STATUS that rdata_q takes in this cycle
# It is the read-word branch of rdata_q: an accepted access, no host memory
# acknowledge, no write, at address 0x00 or 0x02.
proc decode_gate {master name output inputs} {
    set gate [new_cell $master eco1_${name}_gate]
    set net [new_net eco1_$name]
    foreach {pin input} $inputs {
        join_pin $gate $pin $input
    }
    join_pin $gate $output $net
    return $net
}
set high_zero [decode_gate sg13g2_nor4_1 address_high_zero Y [list A [lindex $address 7] B [lindex $address 6] \
    C [lindex $address 5] D [lindex $address 4]]]
set middle_zero [decode_gate sg13g2_nor2_1 address_middle_zero Y [list A [lindex $address 3] B [lindex $address 2]]]
set id_low [decode_gate sg13g2_nor2_1 address_id_low Y [list A [lindex $address 1] B [lindex $address 0]]]
set status_low [decode_gate sg13g2_nor2b_1 address_status_low Y [list A [lindex $address 0] B_N [lindex $address 1]]]
set port_free [decode_gate sg13g2_nor4_1 read_port_free Y [list A $port(ack_q) B $port(ack_prev_q) \
    C $port(mem_wait_q) D $port(we_q)]]
set host_idle [decode_gate sg13g2_a22oi_1 read_host_idle Y [list A1 $port(code_req_q) A2 $code_ack \
    B1 $port(sums_req_q) B2 $sums_ack]]
set read_word [decode_gate sg13g2_and4_1 read_word X [list A $port(req_q) B $port_free C $host_idle D $high_zero]]
set id_read [decode_gate sg13g2_and3_1 read_id X [list A $read_word B $middle_zero C $id_low]]
set status_read [decode_gate sg13g2_and3_1 read_status X [list A $read_word B $middle_zero C $status_low]]

# Patch the read data inputs
# ID [15:8] changes from 0x01 to 0x02, and STATUS [30:28] adds the count to
# bits that read 0 for STATUS in 1.0. Each gate takes the 1.0 input of its
# flop and drives the flop in its place.
proc patch_read_bit {bit master output inputs} {
    set flop [find_register "u_regs.rdata_q\[$bit\]"]
    set old [pin_net $flop D]
    set gate [new_cell $master eco1_rdata_next${bit}_gate]
    set net [new_net eco1_rdata_next$bit]
    foreach {pin input} $inputs {
        join_pin $gate $pin [expr {$input eq "old" ? $old : $input}]
    }
    join_pin $gate $output $net
    join_pin $flop D $net
    record "  [$flop getName] D: [$old getName] -> [$net getName] ($master)"
}
patch_read_bit 8 sg13g2_nor2b_1 Y [list A $id_read B_N old]
patch_read_bit 9 sg13g2_or2_1 X [list A old B $id_read]
foreach bit {0 1 2} {
    patch_read_bit [expr {28 + $bit}] sg13g2_a21o_1 X [list A1 $status_read A2 [lindex $count_nets $bit] B1 old]
}
global_connect

# Place the new cells beside the cells they join
# The count flops go beside start_q, as in the RTL, and the gates then
# between the cells that drive them and the cells they drive.
set skip_nets [list [$clock_net getName] [$reset_net getName] [$scan_enable_net getName]]
index_rows
set start_box [$start getBBox]
foreach flop $count_flops {
    set place [place_near $flop [$start_box xMin] [$start_box yMin]]
    record [format "  placed %-40s %-18s at %.2f %.2f" [$flop getName] [[$flop getMaster] getName] \
        [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
}
place_new_cells [lmap inst $::new_cells {expr {[lsearch -exact $count_flops $inst] < 0 ? $inst : [continue]}}] $skip_nets

# Clock the count from the nearest leaves of start_q's tree
# Each flop takes the nearest leaf that hangs from start_q's root through as
# many buffers as start_q's own leaf and is still within the fanout limit.
# The three join the chain just ahead of the nearest flop under that root.
set root [clock_root $clock_net]
foreach flop $count_flops {
    lassign [clock_leaf_near $flop $clock_net] leaf distance
    join_pin $flop CLK $leaf
    record [format "  [$flop getName] on %s under %s, its driver %.1f um away" [$leaf getName] $root [expr {$distance / 1000.0}]]
}
lassign [nearest_flop [lindex $count_flops 0] $root $count_flops] nearest distance
set scan_in [pin_net $nearest SCD]
foreach flop $count_flops {
    join_pin $flop SCD $scan_in
    set scan_in [pin_net $flop Q]
}
join_pin $nearest SCD $scan_in
record [format "  count flops in the chain ahead of %s, %.1f um away" [$nearest getName] [expr {$distance / 1000.0}]]

# Route what changed
set changed [route_edits $::edit_state]
record "added [llength $::new_cells] cells:"
foreach inst $::new_cells {
    record "  [$inst getName] [[$inst getMaster] getName]"
}
record "removed [llength $removed] cells:"
foreach entry $removed {
    record "  $entry"
}
set lifted_counts {}
foreach name $::lifted {
    dict incr lifted_counts $name
}
record "lifted for the new cells: [dict size $lifted_counts] kinds, [llength $::lifted] cells ($lifted_counts)"
record "nets routed again: [llength $::touched_nets]"

write_db $::env(ECO_OUT)
