# Clock trees of clk and pclk, then timing repair on the propagated clocks
set start $::env(BUILD_DIR)/4_1_scan_stitch.odb
source flow/setup.tcl

# Clock trees
# TritonCTS builds an H-tree over each clock's sinks from their centre, which for clk lies near the middle of
# the strip. It puts the clock gates and SRAM clock pins on one tree and the ungated flops on another, and
# balances the two. The Liberty fanout limit of 8 binds on clock nets too, so every cluster takes at most 8
# sinks. Without a diameter limit the gates were clustered across 1,650 um. Buffers every 200 um gave 0.3 ns
# less insertion delay than every 100 um, and less skew. The tree's wires keep the default rule, because
# repair_timing stops on the non-default one (ODB-0445).
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 100 \
    -distance_between_buffers 200 \
    -apply_ndr none \
    -repair_clock_nets

# Clock fan-out
# The cluster limit binds only the leaves: on a gated clock whose sinks lie within one buffer distance, the tree
# builder left the root buffer driving all 16 or 32 cluster buffers. Each such buffer is split into copies on the
# same input and at its place (flow/clock_split.tcl), so that no level is added and the gate's output wire stays
# short.
source flow/clock_split.tcl
puts "Clock fan-out: [split_clock_fanout 8] buffers added"
global_connect

# Constraints again on the built tree, so that port budgets count from the clocks' mean arrival
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
estimate_parasitics -placement
report_clock_latency -clocks {clk pclk}
report_slack "after the tree"

# Timing repair
# scan_en is freed from its case analysis here, so that the shift paths from each Q to the next SCD are held
# to their hold check as well. Setup repair only sizes, swaps and clones, as at placement.
set enable_port [get_ports scan_en]
unset_case_analysis $enable_port
repair_timing -setup -repair_tns 100 -max_utilization 65 -skip_buffering
repair_timing -hold -hold_margin 0.05 -max_utilization 65
set_case_analysis 0 $enable_port

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_slack "after repair"

check_clock_fanout 8
check_macros
check_supplies
check_constraints
save_stage 4_cts
