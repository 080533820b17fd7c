# Clock trees of clk and pclk, then timing repair on the propagated clocks
set start $::env(BUILD_DIR)/4_1_scan_stitch.odb
source flow/setup.tcl

# Clock trees
# TritonCTS builds an H-tree over each clock's sinks from their centre, which for clk lies near the middle of
# the strip. It puts the clock gates and SRAM clock pins on one tree and the ungated flops on another, and
# balances the two. The Liberty fanout limit of 8 binds on clock nets too, so every cluster takes at most 8
# sinks. Without a diameter limit the gates were clustered across 1,650 um. Buffers every 200 um gave 0.3 ns
# less insertion delay than every 100 um, and less skew. Every 400 um took another 0.6 ns off the mean insertion
# delay at the slow corner, but left 0.57 ns of skew at the fast corner before routing, and every 600 um gave
# 0.75 ns at the slow corner. The builder's own rule on the root nets is left off, because repair_timing
# stopped on it with ODB-0445. The upper levels get a rule of their own after repair.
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
report_ports "after the tree"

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
report_ports "after repair"

# Upper levels of the trees
# Each clock is walked from its port, level by level, through the tree's buffers and the clock gates. A net
# whose loads are all tree buffers lies above the leaf clusters and is routed with double spacing. The nets
# that drive clock gates, flops or SRAM clock pins keep the default rule. Timing repair has run by now, and
# the later hold repairs leave these nets alone.
create_ndr -name clock_trunk -spacing {Metal1:Metal5 *2} -width {Metal1:Metal5 *1}
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach clock {clk pclk} {
    set port [$block findBTerm $clock]
    set pin [[lindex [$port getBPins] 0] getBBox]
    foreach term [[$port getNet] getITerms] {
        lassign [[$term getInst] getLocation] x y
        puts [format "Clock tree %s: %s (%s) at (%.0f, %.0f) um, %.0f um from the pin" $clock [[$term getInst] getName] \
            [[[$term getInst] getMaster] getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}] \
            [expr {double(abs($x - [$pin xMin]) + abs($y - [$pin yMin])) / $micron}]]
    }
    set level 0
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets]} {
        set next {}
        set drivers {}
        set kinds {}
        set fanouts {}
        set trunk 0
        foreach net $nets {
            set loads 0
            set buffers 0
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    lappend drivers [$term getInst]
                    continue
                }
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                incr loads
                if {[string match sg13g2_buf_* $master]} {
                    incr buffers
                    dict incr kinds buffers
                    lappend next [[$inst findITerm X] getNet]
                } elseif {[string match sg13g2_*lgcp_* $master]} {
                    dict incr kinds "clock gates"
                    lappend next [[$inst findITerm GCLK] getNet]
                } elseif {[[$inst getMaster] isBlock]} {
                    dict incr kinds "SRAM clock pins"
                } else {
                    dict incr kinds "flops and other sinks"
                }
            }
            lappend fanouts $loads
            if {$loads > 0 && $buffers == $loads} {
                $net setNonDefaultRule $trunk_rule
                incr trunk
            }
        }
        set xs [lmap inst $drivers {expr {double([lindex [$inst getLocation] 0]) / $micron}}]
        set masters [lsort -unique [lmap inst $drivers {[$inst getMaster] getName}]]
        puts [format "Clock tree %s level %d: %d nets, %d with the trunk rule, drivers %s at x = %s um, fan-out %d to %d, loads %s" \
            $clock $level [llength $nets] $trunk [expr {[llength $masters] ? [join $masters ", "] : "the port"}] \
            [expr {[llength $xs] ? [format "%.0f to %.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] : "0"}] \
            [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] $kinds]
        set nets [lsort -unique [lsearch -all -inline -not $next NULL]]
        incr level
    }
}

check_clock_fanout 8
check_macros
check_supplies
check_constraints
save_stage 4_cts
