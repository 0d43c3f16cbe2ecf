# SRAM read flops at the pins

# Place each flop that an SRAM read output drives in the rows in front of the
# pin, just outside the keep-out, and hold it there through global placement.
# The read outputs allow only 64 fF, and global placement alone left some
# flops over 100 um away behind new buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [[$block getCoreArea] yMin]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set ::read_flops {}

# Follow a read output through buffers to its flop
proc read_flop {iterm} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
        if {[llength $loads] != 1} { return "" }
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] isSequential]} { return $inst }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "" }
        set iterm [$inst findITerm X]
    }
    return ""
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set wrapper [lindex [split [$macro getName] .] 0]
    set halo [expr {round(([string match u_cap_ram* $wrapper] ? 15.0 : 60.0) * $dbu)}]

    # Collect the flops in pin order
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal]} continue
        set flop [read_flop $iterm]
        if {$flop eq ""} continue
        set pin [$iterm getBBox]
        lappend flops [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $flop]
    }
    if {![llength $flops]} continue
    set flops [lsort -integer -index 0 $flops]

    # Share them over enough rows that each row keeps a fifth free
    set width 0
    foreach entry $flops {
        incr width [[[lindex $entry 1] getMaster] getWidth]
    }
    set rows [expr {int(ceil($width / (0.8 * [$box dx])))}]

    # Take the rows outward from the keep-out at the pins
    if {[$macro getOrient] eq "R0"} {
        set first [expr {$core_y + (([$box yMin] - $halo - $core_y) / $row_height - 1) * $row_height}]
        set step [expr {-$row_height}]
    } else {
        set first [expr {$core_y + (([$box yMax] + $halo - $core_y + $row_height - 1) / $row_height) * $row_height}]
        set step $row_height
    }
    set ends [lrepeat $rows -1000000000]
    set k 0
    foreach entry $flops {
        lassign $entry pin_x flop
        set row [expr {$k % $rows}]
        set flop_width [[$flop getMaster] getWidth]
        set x [expr {(($pin_x - $flop_width / 2) / $site_width) * $site_width}]
        set x [expr {max($x, [lindex $ends $row])}]
        $flop setLocation $x [expr {$first + $row * $step}]
        $flop setPlacementStatus FIRM
        lset ends $row [expr {$x + $flop_width}]
        lappend ::read_flops $flop
        incr k
    }
}
puts "place: [llength $::read_flops] SRAM read flops placed at their pins"
