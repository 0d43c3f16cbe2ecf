# Worst paths through the revision 1.1 logic

# Time one mode at one corner on the final database with the sign-off
# parasitics, and report the worst setup and hold paths that pass through a
# cell that the ECO added: the count flops, the edit's gates and the repair's
# buffers, which the ECO record names.
foreach name {ECO_DB ECO_PARASITICS ECO_MODE ECO_CORNER ECO_RECORD ECO_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco paths: $name is not set"
    }
}
set project [file normalize [file dirname [info script]]/..]
source $project/flow/view_corners.tcl
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)

# Read the corner's libraries, the layout, its parasitics and the mode
read_corner_libraries $corner
read_db $::env(ECO_DB)
read_spef [corner_parasitics $::env(ECO_PARASITICS) $corner]
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Collect the added cells from the record
set stream [open $::env(ECO_RECORD)]
set added {}
set in_list 0
foreach line [split [read $stream] \n] {
    if {[regexp {^added \d+ cells:} $line]} {
        set in_list 1
    } elseif {[regexp {^  placed (\S+)\s+sg13g2_} $line -> name] && !$in_list} {
        lappend added $name
    } elseif {$in_list && [regexp {^  (\S+) sg13g2_} $line -> name]} {
        lappend added $name
    } elseif {$in_list} {
        set in_list 0
    }
}
close $stream
set added [lsort -unique $added]
set pins {}
foreach name $added {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
        error "eco paths: no cell $name in the final database"
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pins $pin
    }
}
if {![llength $pins]} {
    error "eco paths: no added cell in $::env(ECO_RECORD)"
}

# Report the worst paths through them
set report [open $::env(ECO_REPORT) w]
puts $report "paths through the [llength $added] cells added by the revision 1.1 ECO: $mode mode, $corner corner"
foreach {delay label} {max setup min hold} {
    with_output_to_variable text {
        report_checks -through $pins -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end
    }
    puts $report "$label, worst first (endpoint, required, arrival, slack):"
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
            lappend lines [list $slack $line]
        }
    }
    if {![llength $lines]} {
        error "eco paths: no $label path through the added cells"
    }
    foreach entry [lsort -real -index 0 $lines] {
        puts $report "  [lindex $entry 1]"
    }
}

# Report the tag bits at the peak link against the rest of the link
# The tag leaves through the same head register as every other report bit.
foreach {delay label} {max setup min hold} {
    foreach {ports name} [list [get_ports {peak_data[61] peak_data[62] peak_data[63]}] "peak_data\[63:61\]" \
                               [get_ports {peak_data[*]}] "peak_data\[63:0\]"] {
        with_output_to_variable text {
            report_checks -to $ports -path_delay $delay -group_path_count 1 -format end
        }
        set found 0
        foreach line [split $text \n] {
            if {[regexp {^\S+\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
                puts $report [format "link %-5s %-16s worst slack %7.3f ns" $label $name $slack]
                incr found
            }
        }
        if {!$found} {
            error "eco paths: no $label path to $name"
        }
    }
}
close $report
puts "eco paths: wrote $::env(ECO_REPORT)"
