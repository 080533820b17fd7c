# Extraction of a routed database in a session of its own, since extract_parasitics rewrites the wires that the
# detailed router needs afterwards (DRT-1010 on the SRAM pins' nets)
set start $::env(BUILD_DIR)/$::env(STAGE).odb
set ::clock_tree_built 1
source flow/setup.tcl
extract_corners $build/$::env(STAGE)
puts [format "Stage extraction of %s: %d s" $::env(STAGE) [expr {[clock seconds] - $stage_start}]]
