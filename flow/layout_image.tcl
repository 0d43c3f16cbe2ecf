# Layout picture

# Read the final DEF with the views that the flow used and save an image
# about 800 pixels wide, with the fill cells hidden. The flow's technology LEF
# holds the via rules that the DEF names.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(FINAL_DIR)/comino_acq.def

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set die [[ord::get_db_block] getDieArea]
set width_um [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -resolution [expr {$width_um / 800.0}] $::env(FINAL_DIR)/layout.png
puts "layout: wrote $::env(FINAL_DIR)/layout.png"
