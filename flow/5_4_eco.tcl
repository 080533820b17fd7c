# Repair on the routed block: the electrical limits, setup and hold on extracted wires at the slow and fast
# corners, then placement and routing of what the repair changed
set start $::env(BUILD_DIR)/5_3_antenna.odb
set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]

# Slack by corner
proc report_slack {label} {
    foreach scene {slow fast} {
        puts [format "Timing %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $scene \
            [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
            [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
    }
}

# The fan-out count is read from the report, since sta::max_fanout_violation_count crashed on this design.
proc report_electrical {label} {
    sta::redirect_string_begin
    report_check_types -max_fanout -violators
    set report [sta::redirect_string_end]
    puts [format "Electrical %s: %d slew, %d capacitance, %d fan-out violations" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [regexp -all {VIOLATED} $report]]
}

# Extracted wires of the routed block, from a session of its own (flow/extract.tcl), each corner with its own
# capacitance scale
read_spef -corner slow $build/5_3_antenna_slow.spef
read_spef -corner fast $build/5_3_antenna_fast.spef

# What each net connects to, so that the nets whose pins change or move can be found after the repair
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins [list [$inst getName] [[$term getMTerm] getName] [$inst getLocation] [$inst getOrient] \
                [[$inst getMaster] getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $states
}

report_slack "routed, extracted"
report_electrical "routed, extracted"

set signatures [net_signatures]
set states [cell_states]
global_route -start_incremental

# Clock-pin slew
# Sign-off holds clock pins to 150 ps at the typical corner, where slews are about 1.25 times less than at the
# slow corner (run r1: 153 ps typical and 191 ps slow at u_regenerator.contribution_active[7]_reg/CLK). The
# buffer of a leaf whose sinks see more than 0.17 ns at the slow corner is split in two, each copy amid its half
# of the loads.
source flow/clock_split.tcl
set leaves {}
foreach pin [get_pins [all_registers -clock_pins]] {
    if {[get_property $pin slew_max] > 0.17} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict set leaves [$net getName] $net
    }
}
set split 0
dict for {name net} $leaves {
    set driver [clock_driver $net]
    if {[llength [clock_loads $net]] < 2 || $driver eq "NULL" ||
        ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        puts "Clock slew: $name has no buffer to split"
        continue
    }
    incr split [split_clock_net $net 2 loads]
}
puts "Clock slew: [dict size $leaves] leaf nets over 0.17 ns at the slow corner, $split buffers added"
global_connect

# Electrical limits, with margin for the wires that the new buffers bring
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 65
report_electrical "after repair_design"

# Setup, sizing and swapping first, buffers only where those do not reach. The margins cover the new nets, which
# the repair can only estimate.
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -max_utilization 65 -skip_buffering
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -max_utilization 65
report_slack "after setup repair"

# Hold, with scan_en free so that the shift paths are held too
set enable_port [get_ports scan_en]
unset_case_analysis $enable_port
repair_timing -hold -hold_margin 0.05 -max_utilization 65
set_case_analysis 0 $enable_port
report_slack "after hold repair"

# Legal places for new and resized cells only: every cell that kept its master and place is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $states $name] && [dict get $states $name] eq $state && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The wires of every net whose pins changed or moved are removed, and global routing gives them new guides.
set changed 0
dict for {name pins} [net_signatures] {
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
global_route -end_incremental
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $states]}] cells added, $changed nets to route again"

# Detailed routing of the changed nets, then antennas as in the antenna stage
detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $build/reports/eco_antenna_route_drc.rpt -verbose 1
    incr round
}
puts "ECO: [detailed_route_num_drvs] router violations, antennas [expr {[check_antennas] ? "left" : "none"}] after $round rounds"

# Timing on the new wires is reported by the final stage, which extracts after the database is written.
check_macros
check_supplies
check_constraints
save_stage 5_4_eco
