# Metal-only change: route the changed nets among held wiring

# Read the scratch design
# Every net with wiring on Metal5 or Via4 is special wiring here, so the
# router can neither move nor reroute it. The other nets can be moved out of
# the way below Metal5.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH)

# Route below the held masks
source $::env(FASTROUTE_TCL)
set_routing_layers -signal Metal2-$::env(ECO_TOP_LAYER)
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt -top_routing_layer $::env(ECO_TOP_LAYER) \
    -skip_antennas -no_timing -verbose 1
write_def $::env(ECO_ROUTED)
