# Layout picture of one stage (PICTURE_STAGE), without the power grid, of the whole die or of PICTURE_AREA
# (x0 y0 x1 y1 in um), and with the metal fill only where PICTURE_FILL is 1
set stage $::env(PICTURE_STAGE)
set picture [expr {[info exists ::env(PICTURE_NAME)] ? $::env(PICTURE_NAME) : $stage}]
set show_fill [expr {[info exists ::env(PICTURE_FILL)] && $::env(PICTURE_FILL)}]
read_db $::env(BUILD_DIR)/$stage.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
if {[info exists ::env(PICTURE_AREA)]} {
    set area $::env(PICTURE_AREA)
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Shape Types/Fills" visible $show_fill
if {$stage eq "6_final"} {
    foreach layer {Metal4 Metal5} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/Physical/*" visible false
}
gui::set_display_controls "Instances/*" visible [expr {!$show_fill}]
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# A picture of the fill shows the metal layers alone.
if {$show_fill} {
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    save_image -area $area -width 1400 $::env(BUILD_DIR)/reports/$picture.png
    exit
}

# Units by highlight colour
# Flat synthesis names only the registers and macros after their unit, so those carry the colour: lanes green,
# window yellow, combiner cyan, picker magenta, regenerator red, residual banks and sample writer dark green,
# code store, estimates and NCO dark magenta, scheduler and APB blue.
set colours {gen_lane 0 u_window 1 u_combiner 2 u_picker 3 u_regenerator 4 u_residual 5 u_writer 5 u_codes 6
    u_estimates 6 u_nco 6 u_scheduler 7 u_apb 7}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [lindex [split $name {.[\\}] 0]
    if {[dict exists $colours $unit]} {
        gui::highlight_inst $name [dict get $colours $unit]
    }
}

# Cells under a pixel are not drawn, so the picture needs about 1,400 pixels across the strip.
save_image -area $area -width 1400 $::env(BUILD_DIR)/reports/$picture.png
exit
