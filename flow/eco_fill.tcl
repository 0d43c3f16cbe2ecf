# ECO: fill again

source $::env(FLOW_DIR)/eco_common.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set fillers 0
set decaps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_decap_* [$master getName]]} {
        incr decaps
    } elseif {[$master isFiller]} {
        incr fillers
    }
}
record "fill: $decaps decap cells and $fillers fill cells"
write_db $::env(ECO_OUT)
