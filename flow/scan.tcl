# Scan flop replacement
set start $::env(BUILD_DIR)/2_1_floorplan.odb
source flow/setup.tcl

# scan_replace fails once the power grid exists, so it runs here. The chains are stitched by location after placement.
scan_replace

check_constraints
save_stage 2_2_scan
