# SDF of the routed netlist

# Run once a corner: SDF_CORNER (slow or fast), SDF_NETLIST (the final
# netlist), SDF_PARASITICS (the folder of one SPEF a corner that sign-off
# extracted from the same layout) and SDF_OUT. A parasitics file that does not
# fit the netlist, or a wired net that it leaves out, ends the run with an
# error.
foreach name {SDF_CORNER SDF_NETLIST SDF_PARASITICS SDF_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write sdf: $name is not set"
    }
}
set corner $::env(SDF_CORNER)

# Pick the corner's views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_files {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C.spef}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C.spef}
}
if {![dict exists $corner_files $corner]} {
    error "write sdf: unknown corner $corner"
}
lassign [dict get $corner_files $corner] cell_lib macro_corner spef_name
set spef [file join $::env(SDF_PARASITICS) $spef_name]
foreach file [list $::env(SDF_NETLIST) $spef] {
    if {![file readable $file]} {
        error "write sdf: cannot read $file"
    }
}

# Read the views and the netlist
# The cell library comes first, since the SDF takes its time unit.
puts "write sdf: $corner corner, $cell_lib"
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_verilog $::env(SDF_NETLIST)
link_design comino_acq

# Drive and load the ports as sign-off does
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports peak_*]

# Read the parasitics
# The netlist is written without the layout's physical cells, so the SPEF
# pins of its antenna diodes, the spare diodes of 2.1 among them, find no
# instance, and their fraction of a fF is left out. The tie nets of the spare
# clusters, which reach those diodes, carry constants, so the reader's
# complaints about their nodes are counted apart. Any other complaint means
# that the SPEF does not fit the netlist.
puts "write sdf: parasitics $spef"
with_output_to_variable spef_messages { read_spef $spef }
set diodes {}
set spare_ties {}
set complaints 0
foreach line [split $spef_messages \n] {
    if {![string match {\[WARNING*} $line] && ![string match {\[ERROR*} $line]} continue
    if {[regexp {has no (?:pin|node) (ANTENNA_\d+|spare_c\d+_diode_\d+):\S+\.$} $line -> diode]
        && [get_cells -quiet $diode] eq ""} {
        dict set diodes $diode 1
        continue
    }
    if {[regexp {: net (spare_c\d+_low_\d+) has no (?:pin|node) } $line -> tie_net]} {
        dict set spare_ties $tie_net 1
        continue
    }
    incr complaints
    if {$complaints <= 5} {
        puts $line
    }
}
if {$complaints > 0} {
    error "write sdf: $complaints complaints about $spef"
}
puts "write sdf: [dict size $diodes] antenna diodes of the layout and [dict size $spare_ties] spare tie nets left out"

# Refuse a wired net without parasitics
# Nets with no wires (ties, unconnected macro outputs) are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "write sdf: no parasitic annotation report"
}
set missing 0
foreach line [split $annotation \n] {
    if {![regexp {^\s*(\S+)/(\S+)$} $line -> inst_name pin_name]} continue
    set pin [get_pins -quiet "$inst_name/$pin_name"]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $loads] + [llength $ports] > 0} {
        incr missing
        if {$missing <= 5} {
            puts "write sdf: no parasitics on [get_full_name $net], driven by $inst_name/$pin_name"
        }
    }
}
if {$missing > 0} {
    error "write sdf: $missing driven nets with loads have no parasitics"
}
puts "write sdf: $unannotated drivers without parasitics, none with a load"

# Write every arc, also those that timing leaves unused
write_sdf -digits 4 -divider . -compute_unused_arcs $::env(SDF_OUT)
puts "write sdf: wrote $::env(SDF_OUT)"
