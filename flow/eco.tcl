# Repair of the routed block on its extracted wires, one round from stage ECO_FROM to stage ECO_TO
set start $::env(BUILD_DIR)/$::env(ECO_FROM).odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/clock_split.tcl
source flow/clock_balance.tcl
set block [ord::get_db_block]
set ::skew_trigger 0.5

# The fan-out count is read from the report, since sta::max_fanout_violation_count crashed on this design.
proc report_electrical {label} {
    sta::redirect_string_begin
    report_check_types -max_fanout -violators
    set report [sta::redirect_string_end]
    puts [format "Electrical %s: %d slew, %d capacitance, %d fan-out violations" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [regexp -all {VIOLATED} $report]]
}

# Extracted wires
# They come from a session of their own (flow/extract.tcl), each corner with its own capacitance scale.
proc read_extraction {} {
    read_spef -corner slow $::build/$::env(ECO_FROM)_slow.spef
    read_spef -corner fast $::build/$::env(ECO_FROM)_fast.spef
}
read_extraction
report_slack "routed, extracted"
report_electrical "routed, extracted"

set cells_before [llength [$block getInsts]]
set states {}
foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Clock-pin slew
# Sign-off holds clock pins to 150 ps at the typical corner, where slews are about 1.25 times less than at the
# slow corner (153 ps and 191 ps at u_regenerator.contribution_active[7]_reg/CLK in run r1). The buffer of a
# leaf whose sinks see more than 0.17 ns at the slow corner is split in two, each half amid its loads.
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
    if {[llength [clock_loads $net]] < 2 || [llength [$net getBTerms]] || $driver eq "NULL" ||
        ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        puts "Clock slew: $name has no buffer to split"
        continue
    }
    incr split [split_clock_net $net 2 loads slew_$::env(ECO_TO)]
}
puts "Clock slew: [dict size $leaves] leaf nets over 0.17 ns at the slow corner, $split buffers added"
global_connect

# Port buffers
# Sign-off wants a buffer or delay cell between every switching port and the logic. The ports get theirs before
# global placement, and this catches a port that a repair has since left bare. buffer_ports skips inputs that
# have one, and the outputs only need one once.
set bare {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[sta::pin_sim_logic_value [sta::find_pin [$term getName]]] ne "X"} continue
    set cells [lmap pin [$net getITerms] {[[$pin getInst] getMaster] getName}]
    if {[llength $cells] == 0 || [lsearch -not -regexp $cells {^sg13g2_(buf|dlygate)}] < 0} continue
    if {[llength $cells] == 1 && [string match sg13g2_tie* [lindex $cells 0]]} continue
    lappend bare [$term getName]
}
puts "Port buffers: [llength $bare] ports meet logic directly"
if {[llength $bare]} {
    buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
}

# Macro outputs
# repair_design neither sizes a macro nor always buffers its net, and left an SRAM data output over its
# capacitance limit (u_estimates A_DOUT[3], 0.07 pF against 0.06 pF, in run r3). Such a net gets a buffer at
# the pin, which takes over its loads.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set cap_report [sta::redirect_string_end]
set macro_buffers 0
foreach line [split $cap_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} continue
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || [$iterm getIoType] ne "OUTPUT"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set base macro_buffer_$::env(ECO_TO)_$macro_buffers
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 \
        -net [sta::find_net [[$iterm getNet] getName]] -buffer_name $base]]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr macro_buffers
}
puts "Macro outputs: $macro_buffers over the capacitance limit, buffered at the pin"

# A round with nothing to repair passes the database through, since a detailed route of an unchanged block
# took ten minutes and changed nothing.
sta::redirect_string_begin
report_check_types -max_fanout -violators
set fanout_report [sta::redirect_string_end]
# A skew over the trigger is mended further below, after setup repair.
set skew [clock_gate_skew]
puts [format "Clock gates: skew %.3f ns at the slow corner" $skew]
if {$split == 0 && $skew <= $::skew_trigger && [llength $bare] == 0 && $macro_buffers == 0 &&
    [sta::worst_slack -scene slow -max] >= 0.10 &&
    [sta::worst_slack -scene slow -min] >= 0.0 && [sta::worst_slack -scene fast -min] >= 0.0 &&
    [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 &&
    [regexp -all {VIOLATED} $fanout_report] == 0} {
    global_route -end_incremental
    if {[check_antennas]} {
        error "ECO: antenna violations in a block with nothing to repair"
    }
    check_macros
    check_supplies
    check_constraints
    puts "ECO: nothing to repair, database passed through"
    save_stage $::env(ECO_TO)
    exit
}

# Estimates for new nets
# The nets that the repairs below create are timed by the placement estimate with the fitted wire RC. It is set
# up ahead of a second reading of the SPEF, which annotates every routed net again, and after the buffers
# above, since insert_buffer stops with EST-0104 once the estimate and the SPEF are both in place.
estimate_parasitics -placement
read_extraction

# Electrical limits
# repair_design times the nets that it looks at with its own estimate, so it leaves some that the extracted
# wires put over the limit. The driver of each of those is given the next drive strength of its cell.
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 65
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
set drivers {}
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} continue
    set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
    set driver [clock_driver $net]
    if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
}
set upsized 0
dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)(\d+)$} $master -> family strength]} continue
    foreach stronger {2 4 8 16} {
        set bigger [[ord::get_db] findMaster $family$stronger]
        if {$stronger > $strength && $bigger ne "NULL"} {
            $inst swapMaster $bigger
            incr upsized
            break
        }
    }
}
puts "Electrical: [dict size $drivers] drivers still over a limit, $upsized given a stronger cell"
report_electrical "after repair_design"

# Setup
# Sizing goes first, and buffers only where it does not reach. No buffer is removed, so that the port buffers
# stay. The margin is the 0.10 ns that the filled block must keep at the slow corner, and 0.03 ns for the
# estimates of the new nets. Pins are not swapped: a swapped net is timed by its estimate, which read 0.17 ns
# of gain on a lane's adder tree in a trial on run r5's filled block where its extraction found none.
repair_timing -setup -setup_margin 0.13 -repair_tns 100 -max_utilization 65 -skip_buffering -skip_buffer_removal \
    -skip_pin_swap
repair_timing -setup -setup_margin 0.13 -repair_tns 100 -max_utilization 65 -skip_buffer_removal -skip_pin_swap
report_slack "after setup repair"

# Clock gates' subtrees
# A round that finds more than 0.5 ns of skew at the slow corner raises the early subtrees to within 0.45 ns of
# the latest sink (flow/clock_balance.tcl), each no further than leaves 0.15 ns of setup slack on the paths
# that start in it. The margins cover the new buffers' nets, which are timed here without their wires. A
# second pass sees the first one's buffers, since a capturing tree that has risen leaves more slack to the trees
# that launch into it (lane 5's window registers in run r3).
balance_clock_gates $::skew_trigger 0.45 0.15 sg13g2_buf_2 $::env(ECO_TO)
balance_clock_gates $::skew_trigger 0.45 0.15 sg13g2_buf_2 $::env(ECO_TO)_second
global_connect

# Hold
# scan_en is left free, so that the shift paths are held too.
set enable_port [get_ports scan_en]
unset_case_analysis $enable_port
repair_timing -hold -hold_margin 0.05 -max_utilization 65
set_case_analysis 0 $enable_port
report_slack "after hold repair"

# New and resized cells only are placed, and every other cell is locked meanwhile. Their moves are not limited,
# because repair_design puts some wire buffers over the SRAMs, 100 um or more from the nearest row.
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

# Incremental global routing gives new guides to every net whose pins changed or moved and removes its wires.
global_route -end_incremental
puts "ECO: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Fill
# The router does not see the fill, so a filled block loses it before the changed nets are routed and is filled
# again afterwards. The fill only changes where the routes did.
set filled [expr {[llength [$block getFills]] > 0}]
if {$filled} {
    source flow/fill.tcl
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
    }
}

# Detailed routing, then antennas as in the antenna stage
detailed_route -output_drc $build/reports/$::env(ECO_TO)_route_drc.rpt -verbose 1
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $build/reports/$::env(ECO_TO)_antenna_route_drc.rpt -verbose 1
    incr round
}
if {[check_antennas]} {
    error "ECO: antenna violations left after $round rounds"
}
global_connect
if {$filled} {
    write_fill_rules $build/$::env(ECO_TO)_fill_rules.json
    make_fill $build/$::env(ECO_TO)_fill_rules.json
}

check_routing
check_macros
check_supplies
check_constraints
save_stage $::env(ECO_TO)
