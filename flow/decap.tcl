# Decoupling cells ahead of detailed routing

# Fill the rows with decap before the router runs, so that it treats their
# Metal1 fingers as obstructions instead of meeting them only in the DRC deck.
# The fill cells close the gaps that no decap fits, since every gap must be
# filled.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Report the decap placed
set decap_count 0
set decap_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_decap_* [$master getName]]} {
        incr decap_count
        set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "decap: %d cells, %.0f um2" $decap_count $decap_area]
