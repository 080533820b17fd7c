# Setup repair on placement parasitics, then legalization of the new cells
set start $::env(BUILD_DIR)/3_3_detail_place.odb
source flow/setup.tcl

estimate_parasitics -placement
# With buffering, repair_timing strung 37 rebuffer cells in series on one lane's adder tree path and ended
# 0.3 ns worse than without. Long nets are buffered by repair_design, so setup repair only sizes, swaps and clones.
repair_timing -setup -repair_tns 100 -max_utilization 60 -skip_buffering
detailed_placement
check_placement -verbose
global_connect

check_macros
check_supplies
check_constraints
save_stage 3_place
