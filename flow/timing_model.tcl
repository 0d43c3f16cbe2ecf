# Block timing model

# Read the settings
# The model of VIEWS_MODE at VIEWS_CORNER goes to VIEWS_DIR. Only that
# corner's libraries are loaded, since with several corners in one session
# the fast model takes the slow clock-to-output times.
foreach name {VIEWS_MODE VIEWS_CORNER VIEWS_DB VIEWS_PARASITICS VIEWS_SDC VIEWS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing model: $name is not set"
    }
}
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
source [file dirname [info script]]/view_corners.tcl

# Name the port that clk_core comes from in each mode
set mode_sources {fast clk_pll slow clk_tcxo shift scan_clk}
if {![dict exists $mode_sources $mode]} {
    error "timing model: no mode $mode, only [dict keys $mode_sources]"
}
set source_clock [dict get $mode_sources $mode]

# Read the corner's libraries, the routed block and its parasitics
read_corner_libraries $corner
read_db $::env(VIEWS_DB)
read_spef [corner_parasitics $::env(VIEWS_PARASITICS) $corner]

# Time the mode behind the built tree
# The constraints have no driving cells, because the model would otherwise
# count the input driver into every arc from a port.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the model
# The name gives the mode and then the corner's cell library, such as
# comino_acq_slow_fast_1p32V_m40C for the slow mode at the fast corner.
set library comino_acq_${mode}_[lindex [view_corner $corner] 0]
set lib $::env(VIEWS_DIR)/$library.lib
write_timing_model -library_name $library -cell_name comino_acq $lib
puts "timing model: wrote $lib"
set stream [open $lib]
set text [read $stream]
close $stream

# Check that every port is in the model
set modelled {}
foreach {- name} [regexp -all -inline {(?:pin|bus|pg_pin)\("([^"]+)"\)} $text] {
    dict set modelled $name 1
}
set missing {}
foreach port [get_ports *] {
    set name [regsub {\[\d+\]$} [get_full_name $port] {}]
    if {![dict exists $modelled $name]} {
        lappend missing [get_full_name $port]
    }
}
if {[llength $missing]} {
    puts "timing model: FAIL: ports missing from the model: $missing"
    exit 1
}
puts "timing model: $mode mode, $corner corner, [llength [get_ports *]] ports, [regexp -all {timing\(\)} $text] arcs"

# Read the first rising delay of an arc at a load, from the least input slew
proc model_delay {text port related load} {
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} { return "" }
    set end [string first "pin(\"" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set arc [string first "related_pin : \"$related\";" $group]
    if {$arc < 0} { return "" }
    if {![regexp -start $arc {cell_rise\((\w+)\)[^"]*values\("([^"]+)"} $group -> template row]} { return "" }
    set table [string first "lu_table_template($template)" $text]
    if {$table < 0 || ![regexp -start $table {index_2\("([^"]+)"} $text -> loads]} { return "" }
    set loads [split $loads ,]
    set row [split $row ,]
    for {set i 1} {$i < [llength $loads] - 1 && [lindex $loads $i] < $load} {incr i} {}
    set low [lindex $loads [expr {$i - 1}]]
    set high [lindex $loads $i]
    set share [expr {($load - $low) / ($high - $low)}]
    expr {[lindex $row [expr {$i - 1}]] + $share * ([lindex $row $i] - [lindex $row [expr {$i - 1}]])}
}

# Check the model's clock arcs against this session's timing
# The forwarded clock and one clock-to-output arc, both from the mode's
# source of clk_core, must lie near the session's early and late arrival at
# the port, which tells a model of another corner or mode apart.
foreach port {clk_core_out reg_ack} {
    with_output_to_variable arrival { report_arrival -digits 6 [get_ports $port] }
    if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $arrival -> early late]} {
        puts "timing model: FAIL: no rising arrival at $port in this session"
        exit 1
    }
    set delay [model_delay $text $port $source_clock 0.010]
    if {$delay eq ""} {
        puts "timing model: FAIL: no arc from $source_clock to $port in the model"
        exit 1
    }
    if {$delay < 0.75 * $early || $delay > 1.25 * $late} {
        puts [format "timing model: FAIL: %s to %s is %.3f ns in the model, against %.3f to %.3f ns in this %s mode, %s corner session" \
            $source_clock $port $delay $early $late $mode $corner]
        exit 1
    }
    puts [format "timing model: %s to %s %.3f ns at 10 fF, session %.3f to %.3f ns" $source_clock $port $delay $early $late]
}
