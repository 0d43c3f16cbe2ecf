# Macro keep-outs

# Keep-out of a macro in microns: x1 y1 x2 y2
# The pins are on the south edge of an R0 macro and on the north edge of an MX
# one. A capture macro's pin side keeps 15 um, so that its read flops sit in
# the 110 um channel; other pin sides keep 60 um, and backs and sides 20 um.
proc keep_out {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set pin [expr {[string match u_cap_ram* [$inst getName]] ? 15.0 : 60.0}]
    set south [expr {[$inst getOrient] eq "R0" ? $pin : 20.0}]
    set north [expr {[$inst getOrient] eq "R0" ? 20.0 : $pin}]
    list [expr {double([$box xMin]) / $dbu - 20.0}] [expr {double([$box yMin]) / $dbu - $south}] \
        [expr {double([$box xMax]) / $dbu + 20.0}] [expr {double([$box yMax]) / $dbu + $north}]
}

# Count the rows in front of a macro's pins
# They reach from its keep-out to the next keep-out across its width, or to
# the core edge.
proc free_rows {inst} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    lassign [keep_out $inst] kx1 ky1 kx2 ky2
    set north [expr {[$inst getOrient] ne "R0"}]
    if {$north} {
        set from $ky2
        set to [expr {double([$core yMax]) / $dbu}]
    } else {
        set from [expr {double([$core yMin]) / $dbu}]
        set to $ky1
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        lassign [keep_out $other] ox1 oy1 ox2 oy2
        if {$ox2 <= $x1 || $ox1 >= $x2} continue
        if {$north && $oy1 >= $from} { set to [expr {min($to, $oy1)}] }
        if {!$north && $oy2 <= $to} { set from [expr {max($from, $oy2)}] }
    }
    set levels {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set y1 [expr {double([$rbox yMin]) / $dbu}]
        set y2 [expr {double([$rbox yMax]) / $dbu}]
        if {$y1 >= $from - 0.001 && $y2 <= $to + 0.001 && [$rbox xMax] > [$box xMin] && [$rbox xMin] < [$box xMax]} {
            dict set levels $y1 1
        }
    }
    return [dict size $levels]
}
