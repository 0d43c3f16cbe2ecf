# Standard-cell power of one window

# Read the routed design at the typical corner
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design comino_acq
read_spef $::env(POWER_SPEF)

# Apply the fast mode constraints
read_sdc $::env(POWER_SDC)
set_cmd_units -time ns
puts "idle-power: design read, [llength [get_cells *]] instances"

# Count the drivers that the SPEF leaves without parasitics
with_output_to_variable parasitics { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> no_parasitics]} {
  error "cannot read the parasitic annotation report: $parasitics"
}

# Index the nets by their names without escapes
foreach net [get_nets *] {
  set nets([string map {\\ {}} [get_full_name $net]]) $net
}

# Give every pin of a net the net's transitions per ns and duty
set table [open $::env(POWER_ACTIVITY)]
set unmatched 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name density duty
  if {![info exists nets($name)]} {
    incr unmatched
    continue
  }
  set pins [get_pins -quiet -of_objects $nets($name)]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  set annotated($name) 1
}
close $table
puts "idle-power: activity of [array size annotated] nets set, $unmatched names not in the netlist"

# Count the instance pins without activity, and the drivers
set pin_count 0
set unannotated 0
set drivers 0
foreach instance [get_cells *] {
  foreach pin [get_pins -of_objects $instance] {
    # Internal pins of the flops' Liberty models have no net.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    incr pin_count
    if {[get_property $pin direction] eq "output"} {
      incr drivers
    }
    if {![info exists annotated([string map {\\ {}} [get_full_name $net]])]} {
      incr unannotated
    }
  }
}
puts "idle-power: $pin_count instance pins, $unannotated without activity"
puts "idle-power: $drivers drivers, $no_parasitics without parasitics"

# Report the power by group and that of the SRAMs
set result $::env(POWER_RESULT)
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
report_power -digits 6
report_power -format json -digits 9 > ${result}_groups.json
report_power -instances $srams -format json -digits 9 > ${result}_srams.json

# Write the counts for the driver script
set counts [open ${result}_pins.json w]
puts $counts "{\"pins\": $pin_count, \"unannotated_pins\": $unannotated, \"unmatched_nets\": $unmatched,"
puts $counts " \"drivers\": $drivers, \"drivers_without_parasitics\": $no_parasitics, \"srams\": [llength $srams]}"
close $counts
puts "idle-power: result written to ${result}_*.json"
