# Hand-off views at one corner (CORNER = slow or fast), each in a session of its own, so that the timing
# model carries only that corner's delays
set build $::env(BUILD_DIR)
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set views $build/views
file mkdir $views
set_thread_count 8

# Libraries of the corner
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
source flow/extraction.tcl
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $build/6_final.odb

# Parasitics of the routed block, at the corner's capacitance scale
extract_corners $views/extract_$corner
file rename -force $views/extract_${corner}_$corner.spef $views/orangite_mud_$corner.spef
file delete {*}[glob $views/extract_${corner}*.spef]
read_spef $views/orangite_mud_$corner.spef

# The functional constraints without driving cells, since the chip's own drivers come with the model's user
set ::clock_tree_built 1
set ::views_without_drivers 1
read_sdc constraints/func.sdc
write_timing_model -library_name orangite_mud_$corner $views/orangite_mud_$corner.lib

# Views that do not depend on the corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/orangite_mud.lef
    write_verilog $views/orangite_mud.v
    write_sdc -no_timestamp $views/orangite_mud.sdc
}
