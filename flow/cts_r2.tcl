# After the clock tree of revision 2.0

# Delay the capture branch's registers by one buffer
# The capture gate sits at the upper capture channel and feeds the lower
# capture SRAMs' clock taps over some 600 um of wire. Under the tree of 2.0 its
# registers come so early that those taps, fed from the gate itself, led them
# by only 0.27 and 0.29 ns at sign-off's slow extraction. A buffer between the
# gate and the root of its register tree makes the registers later, and the
# taps are then set against them by the steps below. The capture branch runs
# on clk_adc, whose 61 ns period leaves its paths far from any limit.
set block [ord::get_db_block]
set gate [$block findInst u_gate_capture.u_icg]
if {$gate eq "NULL"} {
    error "clock: no capture gate u_gate_capture.u_icg"
}
set gate_out [[$gate findITerm GCLK] getNet]
set loads {}
foreach iterm [$gate_out getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
if {![llength $loads]} {
    error "clock: the capture gate drives nothing"
}
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] capture_branch_delay]
set delayed [odb::dbNet_create $block capture_branch_delay_net]
$delayed setSigType CLOCK
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
}
[$delay findITerm A] connect $gate_out
[$delay findITerm X] connect $delayed
lassign [$gate getLocation] gate_x gate_y
$delay setLocation $gate_x $gate_y
$delay setPlacementStatus PLACED
puts "clock: capture branch behind capture_branch_delay, [llength $loads] loads moved"

source $::env(FLOW_DIR)/cts.tcl
