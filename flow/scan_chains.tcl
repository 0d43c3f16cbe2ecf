# Scan chain description

# Read the settings
# The chains of VIEWS_DB are described in VIEWS_CHAINS.
foreach name {VIEWS_DB VIEWS_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "scan chains: $name is not set"
    }
}
source [file dirname [info script]]/scan_rules.tcl

# Spare flops of revision 2.1 stay off the chains, used or not
lappend ::scan_excluded spare_c*_flop_*

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# Name an instance as the netlists write it, without the database's escapes
# on brackets
proc netlist_name {inst} {
    string map {\\[ [ \\] ]} [$inst getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Trace every chain back from scan_out
# Buffers and delay cells pass the bit on, an inverter flips it, and the
# lockup latch is noted where it stands.
set chains {}
set owner {}
set count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_out\[*\]}]]
if {!$count} {
    error "scan chains: the block has no scan_out port"
}
for {set i 0} {$i < $count} {incr i} {
    set net [[$block findBTerm "scan_out\[$i\]"] getNet]
    set members {}
    set inverters 0
    while {1} {
        if {$net eq "NULL"} {
            error "scan chains: chain $i is open after [llength $members] members"
        }
        set port [lsearch -inline -not -exact [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : ""} }] ""]
        if {$port ne ""} {
            if {$port ne "scan_in\[$i\]"} {
                error "scan chains: chain $i starts at $port, not at scan_in\[$i\]"
            }
            break
        }
        set iterm [driver_of $net]
        if {$iterm eq ""} {
            error "scan chains: net [$net getName] of chain $i has no driver"
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master] && $pin eq "X"} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_\d+$} $master] && $pin eq "Y"} {
            incr inverters
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_dllrq_\d+$} $master] && $pin eq "Q"} {
            lappend members [list latch [netlist_name $inst] $master]
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^sg13g2_sdfrbpq?_\d+$} $master] && $pin eq "Q"} {
            set name [netlist_name $inst]
            if {[dict exists $owner $name]} {
                error "scan chains: chain $i reaches $name, which chain [dict get $owner $name] holds"
            }
            dict set owner $name $i
            lappend members [list flop $name $master]
            set net [[$inst findITerm SCD] getNet]
        } else {
            error "scan chains: chain $i passes through $master [$inst getName] pin $pin"
        }
    }
    lappend chains [list [lreverse $members] $inverters]
}

# Find the flops off the chains
# Each must be one that the scan rules leave off on purpose.
set off {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [netlist_name $inst]
    if {![regexp {^sg13g2_s?dfrbpq?_\d+$} $master] || [dict exists $owner $name]} continue
    set rule ""
    foreach pattern $::scan_excluded {
        if {[string match $pattern [$inst getName]]} { set rule $pattern }
    }
    if {$rule eq ""} {
        error "scan chains: flop $name ($master) is on no chain and no scan rule leaves it off"
    }
    lappend off [list $name $rule $master]
}
set off [lsort -index 0 $off]

# Write the description
set stream [open $::env(VIEWS_CHAINS) w]
puts $stream "# Scan chains of comino_acq"
puts $stream "# Written by flow/scan_chains.tcl from [file tail $::env(VIEWS_DB)]; do not edit."
puts $stream "# With test_mode and scan_en at 1 every chain shifts on the rising edge of"
puts $stream "# scan_clk. Position 1 is the flop next to scan_in, so the bit shifted in"
puts $stream "# first ends in the last position, next to scan_out. The lockup latch adds"
puts $stream "# no shift cycle."
puts $stream ""
puts $stream "# chain scan_in scan_out flops lockup_after inverting"
set index 0
foreach chain $chains {
    lassign $chain members inverters
    set flops [llength [lsearch -all -index 0 $members flop]]
    set latch [lsearch -index 0 $members latch]
    set after [expr {$latch < 0 ? "-" : $latch}]
    puts $stream [format "chain %d scan_in\[%d\] scan_out\[%d\] %d %s %s" \
        $index $index $index $flops $after [expr {$inverters % 2 ? "yes" : "no"}]]
    puts "scan chains: chain $index, $flops flops[expr {$latch < 0 ? "" : ", lockup latch after position $latch"}]"
    incr index
}
puts $stream ""
puts $stream "# off instance rule cell"
foreach entry $off {
    puts $stream "off [join $entry { }]"
}
puts "scan chains: [llength $off] flops off the chains, each under a scan rule"
set index 0
foreach chain $chains {
    puts $stream ""
    puts $stream "# chain $index: position instance cell"
    set position 0
    foreach member [lindex $chain 0] {
        lassign $member kind name master
        if {$kind eq "flop"} {
            puts $stream "$index [incr position] $name $master"
        } else {
            puts $stream "$index lockup $name $master"
        }
    }
    incr index
}
close $stream
puts "scan chains: wrote $::env(VIEWS_CHAINS)"
