# Block timing model

# Write the Liberty model of one corner (VIEWS_CORNER) to VIEWS_DIR. Only
# that corner's libraries are loaded: with several corners in one session the
# fast model takes the slow clock-to-output times.
set corner $::env(VIEWS_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set suffixes {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $suffixes $corner]} {
    puts "timing model: FAIL: no corner $corner, only [dict keys $suffixes]"
    exit 1
}
lassign [dict get $suffixes $corner] cell_suffix macro_suffix

# Read the corner's libraries and the routed block
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Time the fast mode behind the built tree
# The constraints have no driving cells, because the model would otherwise
# count the input driver into every arc from a port.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the model
set lib $::env(VIEWS_DIR)/comino_acq_$corner.lib
write_timing_model -library_name comino_acq_$corner -cell_name comino_acq $lib
puts "timing model: wrote $lib"

# Check that every port is in the model
set stream [open $lib]
set text [read $stream]
close $stream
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
puts "timing model: [llength [get_ports *]] ports, [regexp -all {timing\(\)} $text] arcs"
