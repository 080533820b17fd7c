# Legal placement
set start $::env(BUILD_DIR)/3_2_resize.odb
source flow/setup.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

check_macros
check_supplies
check_constraints
save_stage 3_3_detail_place
