# Revision 1.1 ECO session set-up

# Read the libraries, the database and the record procedures of the 1.0 ECO
# stage. The 1.1 sessions keep every cell of their starting database where it
# is: a new cell goes into free sites, where only fill or decap is lifted.
source $::env(FLOW_DIR)/eco_common.tcl
set tech [ord::get_db_tech]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]

# Report an error in the record and stop
proc eco_fail {text} {
    record "FAIL: $text"
    exit 1
}

# Write a name as the database holds it, with its brackets escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Find one instance or net by its exact name
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        eco_fail "no instance $name"
    }
    return $inst
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "[$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        eco_fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

# Find the single register that synthesis named after an RTL register
# Registers keep their RTL names with a suffix for the flop kind after '$'.
proc find_register {name} {
    if {![info exists ::registers]} {
        set ::registers {}
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] isSequential]} {
                dict lappend ::registers [lindex [split [$inst getName] \$] 0] $inst
            }
        }
    }
    set key [db_name $name]
    if {![dict exists $::registers $key] || [llength [dict get $::registers $key]] != 1} {
        eco_fail "no single register named $name"
    }
    return [lindex [dict get $::registers $key] 0]
}

# Connect and disconnect by pin name
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Create a cell or a net
proc new_cell {master_name name} {
    set name [db_name $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        eco_fail "no cell $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        eco_fail "instance $name exists already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::new_cells $inst
    return $inst
}
proc new_net {name} {
    set name [db_name $name]
    if {[$::block findNet $name] ne "NULL"} {
        eco_fail "net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# Index the placed cells by row
# Each row maps to a list of {x_low x_high instance filler}, so that a
# search for free sites reads one row at a time.
proc index_rows {} {
    set ::row_cells {}
    foreach inst [$::block getInsts] {
        if {![$inst isPlaced]} continue
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        dict lappend ::row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst [$master isFiller]]
    }
}

# Lift the fill under a box of one row, if only fill lies there
# Returns 1 when the box was fully covered by fill or decap and is now free.
proc fill_only {row_y x_low x_high} {
    if {![dict exists $::row_cells $row_y]} {
        return 0
    }
    set covered 0
    foreach entry [dict get $::row_cells $row_y] {
        lassign $entry low high inst filler
        if {$high <= $x_low || $low >= $x_high} continue
        if {!$filler} {
            return 0
        }
        incr covered [expr {min($high, $x_high) - max($low, $x_low)}]
    }
    return [expr {$covered == $x_high - $x_low}]
}

# Place a new cell in the nearest free sites to a point
# Only rows within the search distance are tried. The fill and decap under
# the chosen sites are removed; the fill stage fills what is left over.
proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set best {}
    set best_cost [expr {60 * [$::tech getDbUnitsPerMicron]}]
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_cost} continue
        set origin [$row_box xMin]
        set step $::site_width
        set start [expr {$origin + round(double($x - $origin) / $step) * $step}]
        for {set offset 0} {$offset + $dy < $best_cost} {incr offset $step} {
            foreach low [list [expr {$start - $offset}] [expr {$start + $offset}]] {
                set high [expr {$low + $width}]
                if {$low < $origin || $high > [$row_box xMax]} continue
                if {[fill_only $row_y $low $high]} {
                    set cost [expr {$offset + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $row $low $row_y]
                    }
                }
            }
        }
    }
    if {![llength $best]} {
        eco_fail "no free sites near [expr {$x / 1000.0}] [expr {$y / 1000.0}] for [$inst getName]"
    }
    lassign $best row low row_y
    set high [expr {$low + $width}]
    set kept {}
    foreach entry [dict get $::row_cells $row_y] {
        lassign $entry cell_low cell_high cell filler
        if {$cell_high > $low && $cell_low < $high} {
            lappend ::lifted [[$cell getMaster] getName]
            odb::dbInst_destroy $cell
        } else {
            lappend kept $entry
        }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $low $row_y
    $inst setPlacementStatus PLACED
    lappend kept [list $low $high $inst 0]
    dict set ::row_cells $row_y $kept
    return [list $low $row_y]
}

# Centre of the cells that drive an instance's inputs and take its outputs
# Clock, reset, scan-enable and supply nets are left out, since their pins
# are spread over the whole block.
proc neighbour_centre {inst skip_nets} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $skip_nets [$net getName]] >= 0} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![$cell isPlaced] || [$other isOutputSignal] == $output} continue
            set box [$cell getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Net at the root of a clock tree branch, and the buffers on the way
# The search walks from a leaf net through the tree's buffers and inverters
# up to the first net that another kind of cell drives.
proc clock_path {net} {
    set depth 0
    for {set step 0} {$step < 40} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return [list [$net getName] $depth]
        }
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} {
            return [list [$net getName] $depth]
        }
        set net $input
        incr depth
    }
    eco_fail "no clock root above [$net getName]"
}
proc clock_root {net} {
    return [lindex [clock_path $net] 0]
}

# Nearest flop to an instance that a clock root reaches
proc nearest_flop {inst root skip} {
    set location [$inst getLocation]
    set nearest ""
    set nearest_distance 0
    foreach flop [$::block getInsts] {
        if {![string match sg13g2_sdf* [[$flop getMaster] getName]] || [lsearch -exact $skip $flop] >= 0} continue
        set clock [[$flop findITerm CLK] getNet]
        if {$clock eq "NULL" || [clock_root $clock] ne $root} continue
        set other [$flop getLocation]
        set distance [expr {abs([lindex $other 0] - [lindex $location 0]) + abs([lindex $other 1] - [lindex $location 1])}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $flop
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        eco_fail "no scan flop under $root"
    }
    return [list $nearest $nearest_distance]
}

# Nearest clock leaf like a reference leaf that can take one more sink
# A leaf is a net of the tree that drives flops. It must hang from the same
# root through as many buffers as the reference, so that its clock arrives
# at about the same time, and its driver must stay within the library's
# fanout limit of eight.
proc clock_leaf_near {inst reference} {
    lassign [clock_path $reference] root depth
    if {![info exists ::clock_leaves]} {
        set ::clock_leaves {}
        foreach flop [$::block getInsts] {
            if {![[$flop getMaster] isSequential]} continue
            set clock [$flop findITerm CLK]
            if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
            set net [$clock getNet]
            if {![dict exists $::clock_leaves [$net getName]]} {
                dict set ::clock_leaves [$net getName] [clock_path $net]
            }
        }
    }
    set location [$inst getLocation]
    set nearest ""
    set nearest_distance 0
    dict for {name path} $::clock_leaves {
        if {$path ne [list $root $depth]} continue
        set net [$::block findNet $name]
        set driver ""
        set sinks 0
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr sinks
                if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
                    incr flops
                }
            }
        }
        if {$driver eq "" || $flops == 0 || $sinks >= 8} continue
        set other [$driver getLocation]
        set distance [expr {abs([lindex $other 0] - [lindex $location 0]) + abs([lindex $other 1] - [lindex $location 1])}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        eco_fail "no clock leaf $depth buffers under $root with room for a sink"
    }
    return [list $nearest $nearest_distance]
}

# Place the new cells, each beside the cells it joins
# A cell whose neighbours are all new waits for them, so the cells are taken
# in rounds until every one is placed.
proc place_new_cells {cells skip_nets} {
    index_rows
    set waiting $cells
    while {[llength $waiting]} {
        set next {}
        foreach inst $waiting {
            set centre [neighbour_centre $inst $skip_nets]
            if {![llength $centre]} {
                lappend next $inst
                continue
            }
            set place [place_near $inst {*}$centre]
            record [format "  placed %-40s %-18s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
                [expr {[lindex $place 0] / 1000.0}] [expr {[lindex $place 1] / 1000.0}]]
        }
        if {[llength $next] == [llength $waiting]} {
            eco_fail "[llength $next] new cells have no placed neighbour"
        }
        set waiting $next
    }
}

# Route the nets that the edits touched
# Every cell of the starting database stays locked, so the legalizer can only
# move what this session added. Nets whose pins changed lose their wires and
# are routed again from the incremental global routes.
proc route_edits {before} {
    set after [cell_state]
    set changed [changed_cells $before $after]
    set nets {}
    foreach name $changed {
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
        set old_pins [lindex $old 2]
        set new_pins [lindex $new 2]
        foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
            set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
            set new_net [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : ""}]
            if {$old_net ne $new_net} {
                foreach net [list $old_net $new_net] {
                    if {$net ne ""} {
                        dict set nets $net 1
                    }
                }
            }
        }
    }
    set destroyed 0
    foreach name [dict keys $nets] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1
    set rounds 0
    while {[repair_antennas] && $rounds < 3} {
        detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1
        incr rounds
    }
    record "  [llength $changed] cells changed, [dict size $nets] nets touched, $destroyed wires routed again"
    set ::touched_nets [dict keys $nets]
    return $changed
}
