# Block abstract

# Write the abstract of the routed block to VIEWS_DIR. Each layer that the
# block uses is blocked over the whole die, so the chip routes over it only
# on TopMetal2, and the supply pins stay the TopMetal1 straps.
read_db $::env(VIEWS_DB)
set lef $::env(VIEWS_DIR)/comino_acq.lef
write_abstract_lef -bloat_occupied_layers $lef
puts "abstract: wrote $lef"

# Check the supply pins
set stream [open $lef]
set text [read $stream]
close $stream
set failures 0
foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "PIN $net\\s.*?END $net" $text pin]} {
        puts "abstract: FAIL: no pin $net"
        incr failures
    } elseif {![regexp "USE $use" $pin] || ![regexp {LAYER TopMetal1 ;} $pin] || [regexp {LAYER (?!TopMetal1 )} $pin]} {
        puts "abstract: FAIL: pin $net is not a $use pin on TopMetal1 alone"
        incr failures
    } else {
        puts "abstract: pin $net, $use, [regexp -all {RECT} $pin] shapes on TopMetal1"
    }
}
if {$failures} {
    exit 1
}
