# Power grid: Metal1 rails, Metal5 straps along the strip, TopMetal1 straps across it and pins on TopMetal1
set start $::env(BUILD_DIR)/2_2_scan.odb
source flow/setup.tcl

# Supply nets
# Each SRAM's periphery and array supplies both join VDD.
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and cross straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 2.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Straps along the strip
# pdngen takes Metal5 in the rail grid for the layer that must cross the rails, so it has a grid of its own.
# Each strap is centred on a rail of its own net, so the rails' via stacks to TopMetal1 never meet a strap of
# the other net. The offset puts the first VDD strap's centre line on the first VDD rail, one row up, and each
# VSS strap lies five rows above its VDD strap.
define_pdn_grid -name strip -voltage_domains CORE
add_pdn_stripe -grid strip -layer Metal5 -width 2.0 -spacing 16.9 -pitch 37.8 -offset 3.78 -starts_with POWER
add_pdn_stripe -grid strip -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 2.0
add_pdn_connect -grid strip -layers {Metal5 TopMetal1}

# SRAM grid
# Metal5 stripes cross every Metal4 supply pin, both the periphery's (low rows) and the array's.
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies
check_macros
check_constraints
save_stage 2_3_pdn
