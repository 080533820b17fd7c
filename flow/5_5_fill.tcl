# Metal fill on the repaired routes, ahead of the last repair round
set start $::env(BUILD_DIR)/5_4_eco.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/fill.tcl

# The room around critical nets is chosen on the first round's extracted wires, without fill.
read_spef -corner slow $build/5_4_eco_slow.spef
read_spef -corner fast $build/5_4_eco_fast.spef
report_slack "before fill"

write_fill_rules $build/fill_rules.json
make_fill $build/fill_rules.json
save_stage 5_5_fill
