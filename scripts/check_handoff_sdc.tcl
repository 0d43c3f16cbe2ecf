# Hand-off constraints check

# Read the settings
# CHECK_SDC is read in a fresh session at CHECK_CORNER, on the hand-off
# netlist and the SPEF files in CHECK_PARASITICS. Any error, and any warning
# while the parasitics or the constraints are read, fails the check.
foreach name {CHECK_SDC CHECK_CORNER CHECK_NETLIST CHECK_PARASITICS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check-sdc: FAIL: $name is not set"
        exit 1
    }
}
set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set label "[file tail $sdc], $corner corner"
set failures 0
proc fail {text} {
    global failures label
    puts "check-sdc: $label: FAIL: $text"
    incr failures
}

# Run a step and fail on every error or warning that it prints
# The step runs at the top level, since with_output_to_variable evaluates its
# body in a frame of its own and returns an error as a plain result.
proc quiet_step {step script} {
    set ::quiet_script $script
    with_output_to_variable text { set ::quiet_status [catch {uplevel #0 $::quiet_script} ::quiet_result] }
    set ::quiet_text $text
    set problems 0
    foreach line [split $text \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            fail "$step: $line"
            incr problems
        }
    }
    if {$::quiet_status} {
        fail "$step: $::quiet_result"
        incr problems
    }
    return $problems
}

# Read the netlist and the parasitics of one corner
# One corner a session, as sign-off times them: with several corners loaded,
# a generated clock's latency mixes them.
source [file dirname [info script]]/../flow/view_corners.tcl
set spef $::env(CHECK_PARASITICS)/comino_acq_$corner.spef
foreach file [list $sdc $::env(CHECK_NETLIST) $spef] {
    if {![file readable $file]} {
        puts "check-sdc: $label: FAIL: cannot read $file"
        exit 1
    }
}
read_corner_libraries $corner
read_verilog $::env(CHECK_NETLIST)
link_design comino_acq
puts "check-sdc: $label: read [file tail $::env(CHECK_NETLIST)], [llength [get_cells *]] instances"
if {![quiet_step read_spef [list read_spef $spef]]} {
    puts "check-sdc: $label: read [file tail $spef] without a warning"
}

# Read the constraints
if {![quiet_step read_sdc [list read_sdc $sdc]]} {
    puts "check-sdc: $label: read without an error or an unmatched name, [llength [all_clocks]] clocks"
}

# Time the block once, so that a constraint that fails only when timed shows
if {!$failures} {
    foreach side {max min} {
        if {![quiet_step "worst $side slack" [list report_worst_slack -$side -digits 3]]} {
            puts "check-sdc: $label: [string trim $::quiet_text]"
        }
    }
}

if {$failures} {
    puts "check-sdc: $label: FAIL, $failures problems"
    exit 1
}
puts "check-sdc: $label: PASS"
