# Layout picture of one stage (PICTURE_STAGE), without the power grid: cells and macros, and the signal wires
# once the block is routed
set stage $::env(PICTURE_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
if {$stage eq "6_final"} {
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/Physical/*" visible false
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Cells under a pixel are not drawn, so the picture needs about 1,000 pixels across the strip.
save_image -area $area -width 1000 $::env(BUILD_DIR)/reports/$stage.png
exit
