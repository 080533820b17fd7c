# Electrical repair: tie cells at their loads, then slew, capacitance, fanout and long wires
set start $::env(BUILD_DIR)/3_1_global_place.odb
source flow/setup.tcl

# Tie cells
# Synthesis leaves one tie cell of each value. repair_tie_fanout would give every constant pin a cell of its own,
# 6,800 of them for the reset pins of flops without a reset, so neighbouring pins share one, up to the Liberty
# fanout limit of 8 and within 50 um.
proc share_ties {master port} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set loads {}
    set outputs {}
    foreach tie [$block getInsts] {
        if {[[$tie getMaster] getName] ne $master} continue
        set net [[$tie findITerm $port] getNet]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            lassign [$term getAvgXY] found x y
            lappend loads [list [expr {$y / (20 * $micron)}] $x $y $term]
        }
        foreach output [$net getBTerms] {
            $output disconnect
            lappend outputs $output
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }

    set band_order {}
    foreach load [lsort -integer -index 1 $loads] {
        dict lappend band_order [lindex $load 0] $load
    }
    set ordered {}
    foreach band [lsort -integer [dict keys $band_order]] {
        set row [dict get $band_order $band]
        lappend ordered {*}[expr {$band % 2 ? [lreverse $row] : $row}]
    }

    # Each output port tied here gets a cell of its own at its pin. A net never takes its cell's name, since the
# written netlist would then declare one identifier twice.
    set library_master [[ord::get_db] findMaster $master]
    set count 0
    foreach output $outputs {
        set name ${master}_shared_$count
        set tie [odb::dbInst_create $block $library_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $port] connect $net
        $output connect $net
        set pin [lindex [[lindex [$output getBPins] 0] getBoxes] 0]
        set core [$block getCoreArea]
        $tie setLocation [expr {max([$pin xMin], [$core xMin])}] [expr {max([$pin yMin], [$core yMin])}]
        $tie setPlacementStatus PLACED
        incr count
    }
    set group 8
    foreach load $ordered {
        lassign $load band x y term
        if {$group == 8 || abs($x - $first_x) + abs($y - $first_y) > 50 * $micron} {
            set name ${master}_shared_$count
            set tie [odb::dbInst_create $block $library_master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $port] connect $net
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set first_x $x
            set first_y $y
            set group 0
            incr count
        }
        $term disconnect
        $term connect $net
        incr group
    }
    puts "Ties: [llength $loads] pins and [llength $outputs] ports of $master on $count cells"
}
share_ties sg13g2_tielo L_LO
share_ties sg13g2_tiehi L_HI

# repair_design leaves nets under case analysis alone, but test_mode reaches every clock gate in both modes.
# It and scan_en are freed while the nets are buffered, and held at their functional 0 again after.
estimate_parasitics -placement
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design -match_cell_footprint
set_case_analysis 0 $test_ports
global_connect
report_design_area

check_macros
check_supplies unplaced
check_constraints
save_stage 3_2_resize
