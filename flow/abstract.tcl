# Block abstract

# Write the abstract of the routed block to VIEWS_DIR. Each layer that the
# block uses is blocked over the whole die, so the chip routes over it only
# on TopMetal2, and the supply pins stay the TopMetal1 straps.
read_db $::env(VIEWS_DB)
set lef $::env(VIEWS_DIR)/comino_acq.lef
write_abstract_lef -bloat_occupied_layers $lef
puts "abstract: wrote $lef"

set failures 0
proc fail {text} {
    global failures
    puts "abstract: FAIL: $text"
    incr failures
}

# Read the abstract back
# Pins and obstructions keep their rectangles by layer, in microns.
set stream [open $lef]
set lines [split [read $stream] \n]
close $stream
set size {}
set pins {}
set uses {}
set obstructions {}
set section ""
set pin ""
set layer ""
set top_layers {}
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[regexp {\m(TopMetal2|TopVia2)\M} $line -> name]} {
        dict set top_layers $name 1
    }
    switch -- [lindex $words 0] {
        SIZE {
            set size [list [lindex $words 1] [lindex $words 3]]
        }
        PIN {
            set section pin
            set pin [lindex $words 1]
            dict set pins $pin {}
        }
        USE {
            if {$section eq "pin"} { dict set uses $pin [lindex $words 1] }
        }
        OBS {
            set section obs
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            set box [lrange [lsearch -all -inline -regexp $words {^-?[\d.]+$}] 0 3]
            if {$section eq "pin"} {
                dict lappend pins $pin [list $layer {*}$box]
            } elseif {$section eq "obs"} {
                dict lappend obstructions $layer $box
            }
        }
        END {
            if {$section eq "pin" && [lindex $words 1] eq $pin} {
                set section ""
            } elseif {$section eq "obs" && [llength $words] == 1} {
                set section ""
            }
        }
    }
}

# Check the block size against the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
if {[llength $size] != 2 || abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
    fail "size is '$size', the die $width by $height um"
} else {
    puts "abstract: size $width by $height um, as the die"
}

# Check every signal pin against the port table's edge
# Signal pins lie on Metal2 to Metal5 and touch their edge of the die.
set sides {
    fe_* west clk_adc west adc_rst_n west
    reg_* north peak_* north clk_core_out north
    clk_pll south clk_tcxo south clk_sel south por_n south rst_n south
    scan_* south test_mode south
}
set signal_layers {Metal2 Metal3 Metal4 Metal5}
proc edge_of {x1 y1 x2 y2} {
    global width height
    if {$x1 <= 0.0005} { return west }
    if {$x2 >= $width - 0.0005} { return east }
    if {$y1 <= 0.0005} { return south }
    if {$y2 >= $height - 0.0005} { return north }
    return inside
}
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [$bterm getSigType]
}
set counted {}
dict for {name type} $ports {
    if {$type in {POWER GROUND}} continue
    if {![dict exists $pins $name] || ![llength [dict get $pins $name]]} {
        fail "port $name has no pin in the abstract"
        continue
    }
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    foreach shape [dict get $pins $name] {
        lassign $shape layer x1 y1 x2 y2
        set edge [edge_of $x1 $y1 $x2 $y2]
        if {$layer ni $signal_layers} {
            fail "pin $name is on $layer"
        } elseif {$edge ne $wanted} {
            fail "pin $name is on the $edge edge, not the ${wanted} edge of the port table"
        } else {
            dict incr counted "$edge $layer"
        }
    }
}
dict for {name shapes} $pins {
    if {![dict exists $ports $name]} {
        fail "pin $name is no port of the block"
    }
}
dict for {key count} $counted {
    puts "abstract: $count signal pin shapes on the [lindex $key 0] edge, [lindex $key 1]"
}

# Check the supply pins
foreach {net use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $net]} {
        fail "no pin $net"
        continue
    }
    set layers [lsort -unique [lmap shape [dict get $pins $net] { lindex $shape 0 }]]
    if {![dict exists $uses $net] || [dict get $uses $net] ne $use} {
        fail "pin $net is not a $use pin"
    } elseif {$layers ne "TopMetal1"} {
        fail "pin $net has shapes on $layers, not on TopMetal1 alone"
    } else {
        puts "abstract: pin $net, $use, [llength [dict get $pins $net]] shapes on TopMetal1"
    }
}

# Check that Metal1 to Metal5 are blocked over the whole die
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set whole 0
    if {[dict exists $obstructions $layer]} {
        foreach box [dict get $obstructions $layer] {
            lassign $box x1 y1 x2 y2
            if {$x1 <= 0.0005 && $y1 <= 0.0005 && $x2 >= $width - 0.0005 && $y2 >= $height - 0.0005} {
                set whole 1
            }
        }
    }
    if {!$whole} {
        fail "$layer is not blocked over the whole die"
    }
}
puts "abstract: obstructions on [lsort [dict keys $obstructions]]"

# Check that the abstract leaves TopMetal2 to the chip
if {[dict size $top_layers]} {
    fail "the abstract has shapes or obstructions on [dict keys $top_layers]"
} else {
    puts "abstract: nothing on TopMetal2 or TopVia2"
}

if {$failures} {
    puts "abstract: $failures failures"
    exit 1
}
