# Global placement, timing driven
set start $::env(BUILD_DIR)/2_3_pdn.odb
source flow/setup.tcl

# Cells fill about 30% of the free rows. A target density of 0.5 keeps related logic close and leaves room for
# the buffers of the later repairs.
global_placement -timing_driven -density 0.5
global_connect

estimate_parasitics -placement
report_design_area
check_macros
check_supplies unplaced
check_constraints
save_stage 3_1_global_place
