# Fill cells, supplies and the final database, DEF and netlist, then timing on extracted parasitics
set start $::env(BUILD_DIR)/5_7_eco.odb
set ::clock_tree_built 1
source flow/setup.tcl

# Fill
# Plain fill cells only, because the kit's decap cells break its Metal1 spacing rule (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies

# Views
# They are written ahead of extraction, which drops the router's patches from the database.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Timing on extracted wires, as sign-off extracts, each corner with its own capacitance scale. Read once without
# a corner, the SPEF left the slow corner with 0.40 ns more slack on the worst path of run r1.
extract_corners $build/6_final
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef
report_slack "after routing"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $build/reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
report_design_area
puts [format "Stage 6_final: %d s" [expr {[clock seconds] - $stage_start}]]
