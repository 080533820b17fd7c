# Scan chains stitched by location on the placed block
set start $::env(BUILD_DIR)/3_place.odb
source flow/setup.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Clock domain of a flop, traced back through clock gates to the clock port
proc clock_source {term} {
    set net [$term getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "Scan: no clock port found for [[$term getInst] getName]"
}

# Scan flops by domain
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {$x + [[$inst getMaster] getWidth] / 2}] $y]
    switch [clock_source [$inst findITerm CLK]] {
        clk {lappend core_flops $entry}
        pclk {lappend apb_flops $entry}
        default {error "Scan: [$inst getName] is clocked from neither clk nor pclk"}
    }
}

# Core flops split by x into 8 groups of equal count, one chain each
set core_flops [lsort -integer -index 1 $core_flops]
set core_count [llength $core_flops]
set groups {}
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $core_count / 8}]
    set last [expr {($chain + 1) * $core_count / 8 - 1}]
    lappend groups [lrange $core_flops $first $last]
}
lappend groups $apb_flops

# Serpentine order in bands of 40 um across each group, west to east in even bands and back in odd ones
proc serpentine {flops band_height} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
    }
    set order {}
    foreach band [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 1 [dict get $bands $band]]
        if {$band % 2} {
            set row [lreverse $row]
        }
        foreach flop $row {
            lappend order [lindex $flop 0]
        }
    }
    return $order
}
set chains {}
foreach group $groups {
    lappend chains [serpentine $group [expr {40 * $micron}]]
}

# Synchronizer stages kept together
# A first stage is followed in its chain by the flop that it feeds, its second stage, so that its output
# reaches no other flop and no chain ends on it.
proc follower {inst} {
    foreach term [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$term getMTerm] getName] eq "D" && [[$term getInst] findITerm SCD] ne "NULL"} {
            return [$term getInst]
        }
    }
    error "Scan: synchronizer stage [$inst getName] feeds no flop"
}
for {set index 0} {$index < [llength $chains]} {incr index} {
    foreach inst [lindex $chains $index] {
        if {![string match *first_stage_reg [$inst getName]]} continue
        set second [follower $inst]
        for {set other 0} {$other < [llength $chains]} {incr other} {
            set position [lsearch -exact [lindex $chains $other] $second]
            if {$position >= 0} {
                lset chains $other [lreplace [lindex $chains $other] $position $position]
            }
        }
        set chain [lindex $chains $index]
        set position [lsearch -exact $chain $inst]
        lset chains $index [linsert $chain [expr {$position + 1}] $second]
    }
}

# Port buffers
# Each scan port gets a buffer of its own beside its pin, placed roughly here and legalized below.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
proc port_buffer {port name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set buffer [odb::dbInst_create $block $::buffer_master $name]
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Stitching
# scan_in feeds the first flop's SCD, each SCD takes the previous Q, and the last Q drives scan_out, whose tie
# cell from synthesis is removed.
set index 0
foreach chain $chains {
    set input_port [$block findBTerm "scan_in\[$index\]"]
    set input_buffer [port_buffer $input_port scan_in_buffer_$index]
    [$input_buffer findITerm A] connect [$input_port getNet]
    set net [odb::dbNet_create $block scan_in_buffered_$index]
    [$input_buffer findITerm X] connect $net

    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan_out]
            [$inst findITerm Q] connect $net
        }
    }

    set output_port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$output_port getNet]
    $output_port disconnect
    foreach term [$tie_net getITerms] {
        odb::dbInst_destroy [$term getInst]
    }
    odb::dbNet_destroy $tie_net
    set output_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $output_port connect $output_net
    set output_buffer [port_buffer $output_port scan_out_buffer_$index]
    [$output_buffer findITerm A] connect $net
    [$output_buffer findITerm X] connect $output_net

    puts [format "Scan: chain %d has %d flops" $index [llength $chain]]
    incr index
}

# Scan enable on every SCE, through a buffer at its pin like the other ports
set enable_port [$block findBTerm scan_en]
set enable_buffer [port_buffer $enable_port scan_en_buffer]
[$enable_buffer findITerm A] connect [$enable_port getNet]
set enable_net [odb::dbNet_create $block scan_en_buffered]
[$enable_buffer findITerm X] connect $enable_net
foreach chain $chains {
    foreach inst $chain {
        [$inst findITerm SCE] connect $enable_net
    }
}

# Buffering of the enable and the chain wires
# As in the electrical repair, scan_en and test_mode are freed from their case analysis meanwhile.
global_connect
estimate_parasitics -placement
set test_ports [get_ports {test_mode scan_en}]
unset_case_analysis $test_ports
repair_design -match_cell_footprint
set_case_analysis 0 $test_ports
detailed_placement
check_placement -verbose
global_connect
report_design_area

check_macros
check_supplies
check_constraints
save_stage 4_1_scan_stitch
