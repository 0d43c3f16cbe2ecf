# ECO: fill again

source $::env(FLOW_DIR)/eco_common.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        incr fillers
    }
}
record "fill: $fillers fill cells"
write_db $::env(ECO_OUT)
