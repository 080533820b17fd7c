# Antenna repair on the detailed routes
set start $::env(BUILD_DIR)/5_route.odb
set ::clock_tree_built 1
source flow/setup.tcl

# Nets that the router rerouted can break the rule again, so repair and routing repeat up to three times.
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $build/reports/antenna_route_drc.rpt -verbose 1
    incr round
}
puts "Antennas: [expr {[check_antennas] ? "violations left" : "none left"}] after $round rounds,\
    [detailed_route_num_drvs] router violations"
if {[check_antennas]} {
    error "Antennas: violations left after $round rounds"
}

# Supplies of the new diodes
global_connect
check_supplies
check_routing
save_stage 5_3_antenna
