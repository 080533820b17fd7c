# Detailed route
set start $::env(BUILD_DIR)/5_1_global_route.odb
set ::clock_tree_built 1
source flow/setup.tcl

detailed_route \
    -output_drc $build/reports/route_drc.rpt \
    -verbose 1
puts "Route: [detailed_route_num_drvs] violations left by the router"

# Antennas left here are repaired by the next stage.
check_antennas
check_routing
save_stage 5_route
