# ECO: SRAM clock taps of revision 2.0 on the slow corner's extraction

# Sign-off times the slow corner with the extracted capacitance times 1.12.
# On the first 2.0 layout the two capture taps at the end of 600 um wires
# lost 0.05 ns of lead to that factor and left their window, while the
# nominal extraction had them inside it. This session therefore reads every
# extraction with its capacitance scaled as sign-off's, and then trims the
# taps as the 1.0 stage does. Repair in the later sessions keeps its own
# margins on the nominal extraction.
set ::tap_cap_scale 1.12
rename read_spef read_spef_nominal
proc read_spef {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regsub -line {^\*C_UNIT\s+1\s+PF\s*$} $text "*C_UNIT $::tap_cap_scale PF" text]} {
        error "eco: no *C_UNIT 1 PF line in $file"
    }
    set scaled [file rootname $file]_slow.spef
    set stream [open $scaled w]
    puts -nonewline $stream $text
    close $stream
    puts "eco: reading $scaled, the capacitance times $::tap_cap_scale"
    read_spef_nominal $scaled
}

source $::env(FLOW_DIR)/eco_taps.tcl
