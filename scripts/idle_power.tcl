# Standard-cell power of one window

# Read the routed layout with every cell at the typical corner
read_lef $::env(POWER_TECH_LEF)
foreach lef $::env(POWER_CELL_LEFS) {
  read_lef $lef
}
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# Apply the fast mode constraints
read_sdc $::env(POWER_SDC)
set_cmd_units -time ns
set instances [get_cells *]
puts "idle-power: layout read, [llength $instances] instances"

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
set port_rows 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name density duty
  if {![info exists nets($name)]} {
    # A port whose net is named otherwise, such as scan_out, gets its activity from that net's own row.
    if {[llength [get_ports -quiet $name]]} {
      incr port_rows
    } else {
      incr unmatched
    }
    continue
  }
  set pins [get_pins -quiet -of_objects $nets($name)]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
  }
  set annotated($name) 1
}
close $table
puts "idle-power: activity of [array size annotated] nets set, $port_rows ports named apart from their nets, $unmatched names not in the layout"

# Read the names of the cells that the netlist leaves out
set table [open $::env(POWER_PHYSICAL)]
while {[gets $table name] >= 0} {
  set physical($name) 1
}
close $table
puts "idle-power: [array size physical] physical-only cells listed"

# Count the signal pins without activity, and the drivers
set pin_count 0
set unannotated 0
set drivers 0
foreach instance $instances {
  foreach pin [get_pins -of_objects $instance] {
    # Internal pins of the flops' Liberty models have no net, and supply pins take no activity.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL" || [$pin is_pwr_gnd]} {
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
puts "idle-power: $pin_count signal pins, $unannotated without activity"
puts "idle-power: $drivers drivers, $no_parasitics without parasitics"

# Report the power by group and that of the SRAMs
set result $::env(POWER_RESULT)
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
report_power -digits 6
report_power -format json -digits 9 > ${result}_groups.json
report_power -instances $srams -format json -digits 9 > ${result}_srams.json

# Sum the power of every instance by master, netlist cells apart from physical-only ones
set scene [sta::cmd_scene]
foreach instance $instances {
  set master [get_property $instance ref_name]
  set kind [expr {[info exists physical([string map {\\ {}} [get_full_name $instance]])] ? "physical" : "netlist"}]
  set key "$master\t$kind"
  if {![info exists count($key)]} {
    set count($key) 0
    set sum($key) {0.0 0.0 0.0}
    set liberty($key) [expr {[llength [get_lib_cells -quiet */$master]] > 0 ? "yes" : "no"}]
  }
  incr count($key)
  set power [sta::instance_power $instance $scene]
  set sum($key) [lmap total $sum($key) part [lrange $power 0 2] {expr {$total + $part}}]
}
set masters [open ${result}_masters.tsv w]
puts $masters "master\tkind\tliberty\tinstances\tinternal_w\tswitching_w\tleakage_w"
foreach key [lsort [array names count]] {
  puts $masters [join [list $key $liberty($key) $count($key) {*}$sum($key)] \t]
}
close $masters

# Write the counts for the driver script
set counts [open ${result}_pins.json w]
puts $counts "{\"pins\": $pin_count, \"unannotated_pins\": $unannotated, \"unmatched_nets\": $unmatched,"
puts $counts " \"drivers\": $drivers, \"drivers_without_parasitics\": $no_parasitics, \"srams\": [llength $srams],"
puts $counts " \"instances\": [llength $instances]}"
close $counts
puts "idle-power: result written to ${result}_*"
