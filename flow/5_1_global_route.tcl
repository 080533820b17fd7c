# Global route and antenna repair
set start $::env(BUILD_DIR)/4_cts.odb
set ::clock_tree_built 1
source flow/setup.tcl

# Layer adjustments
# Less of Metal2 and Metal3 is offered to the global router than it could fill, so that detailed routing keeps
# room for pin access along the cell rows and beside the SRAM pins.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The stage stops with an error on any overflow, after writing the congestion report.
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack "at global route"

# Hold repair on the routed wires, with scan_en free as after the tree
set enable_port [get_ports scan_en]
unset_case_analysis $enable_port
repair_timing -hold -hold_margin 0.05 -max_utilization 65
set_case_analysis 0 $enable_port
detailed_placement

# The hold buffers are routed by a second full global route. An incremental one stopped on congestion
# (GRT-0116) after 117 buffers, with no overflow left to show, where the full route has its extra iterations.
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion_hold.rpt -verbose
estimate_parasitics -global_routing
report_slack "after hold repair"

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_antennas
global_connect

estimate_parasitics -global_routing
report_slack "after antenna repair"
report_ports "at global route"

check_macros
check_supplies
check_constraints
save_stage 5_1_global_route
