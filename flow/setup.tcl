# Libraries, corners, the design and its constraints, as every OpenROAD stage loads them
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set stage_start [clock seconds]

# Physical views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
source flow/extraction.tcl
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Slow and fast corners
# The cells are timed with the kit's Liberty (revision 0.1.4), as in synthesis. The SRAM views are the kit's,
# characterized at -55 C for the fast corner, against -40 C for the cells.
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# Cells that the flow names, in the cell LEF and in each corner's Liberty
set named_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_tiehi sg13g2_tielo sg13g2_antennanp sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
    sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd3_1
}
foreach cell $named_cells {
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
        error "setup: $cell is not in the cell LEF"
    }
    foreach library {sg13g2_stdcell_slow_1p08V_125C sg13g2_stdcell_fast_1p32V_m40C} {
        if {[llength [get_lib_cells -quiet $library/$cell]] != 1} {
            error "setup: $cell is missing from $library"
        }
    }
}

# Design from the previous stage
if {[file extension $start] eq ".v"} {
    read_verilog $start
    link_design orangite_mud
} else {
    read_db $start
}

# Cells kept out of repair and placement, as the kit's platform sets them
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

# Wire parasitics for placement and global-route estimates, fitted to the extraction of a filled, routed block
source flow/wire_rc.tcl

# Signal and clock routing stay on Metal1 to Metal5, and need the tracks of a floorplan.
if {[file extension $start] ne ".v"} {
    set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
}

# Constraints, where any name that matches nothing stops the stage
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
sta::redirect_string_begin
set failed [catch {read_sdc constraints/$mode.sdc} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    error $result
}
if {[regexp {not found|no valid objects} $messages]} {
    error "constraints/$mode.sdc names an object that the design does not have"
}

# Stage checks
# Each stops the flow with an error, so make fails at the stage that broke.
proc check_constraints {} {
    sta::redirect_string_begin
    set failed [catch {check_setup -verbose} result]
    set report [sta::redirect_string_end]
    if {$failed} {
        error $result
    }

    # Scan inputs of replaced flops have no net until the chains are stitched, and are left out here.
    set floating {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pin {SCD SCE} {
            set term [$inst findITerm $pin]
            if {$term ne "NULL" && [$term getNet] eq "NULL"} {
                dict set floating [string map {\\ ""} [$inst getName]]/$pin 1
            }
        }
    }
    set waiting 0
    set kept {}
    foreach line [split $report "\n"] {
        if {[dict exists $floating [string trim $line]]} {
            incr waiting
            continue
        }
        lappend kept $line
    }
    set report [join $kept "\n"]
    regsub -all {Warning: There are \d+ unconstrained endpoints.\n(?=Warning|$)} $report {} report
    puts $report
    if {$waiting} {
        puts "check_setup: $waiting scan inputs wait for the chains to be stitched"
    }
    if {[string match "*Warning*" $report]} {
        error "check_setup: the constraints leave an endpoint, port or register untimed"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "Macro $name is not fixed in place"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            error "Macro $name is rotated to [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "Macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "Macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "Macros $name and $other overlap"
            }
        }
        lappend boxes $name $box
    }
}

# The grid check needs cells on their rows, so it waits for a legal placement.
proc check_supplies {{grid legal}} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                lappend unconnected [$inst getName]/[[$term getMTerm] getName]
            }
        }
    }
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins are unconnected, first [lrange $unconnected 0 4]"
    }
    if {$grid eq "legal"} {
        foreach net {VDD VSS} {
            check_power_grid -net $net
        }
    }
}

proc report_slack {label} {
    foreach scene {slow fast} {
        puts [format "Timing %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $scene \
            [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
            [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
    }
}

# Routing is complete when the router left no marker and every net with two pins or more has wires.
proc check_routing {} {
    set markers [detailed_route_num_drvs]
    if {$markers > 0} {
        error "check_routing: the router left $markers violations"
    }
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend open [$net getName]
        }
    }
    if {[llength $open]} {
        error "check_routing: [llength $open] nets have no wires, first [lrange $open 0 4]"
    }
    puts "check_routing: no router violation, every connected net routed"
}

proc save_stage {name} {
    write_db $::build/$name.odb
    puts [format "Stage %s: %d s" $name [expr {[clock seconds] - $::stage_start}]]
}

# Worst setup slack at the slow corner and hold slack at both, on the paths from each input group and to each
# output group that the mode constrains
proc report_ports {label} {
    set groups {
        sample {smp_valid smp_first smp_data[*] smp_ready}
        symbol {sym_valid sym_data[*] sym_user[*] sym_index[*] sym_ready}
        apb {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_rdata[*] apb_ready apb_slverr apb_irq}
        scan {scan_in[*] scan_out[*]}
        reset {rst_n presetn}
    }
    set missed 0
    foreach {group patterns} $groups {
        foreach direction {in out} {
            set ports {}
            foreach port [get_ports -quiet $patterns] {
                if {[get_property $port direction] eq "${direction}put"} {
                    lappend ports $port
                }
            }
            if {[llength $ports] == 0} continue
            set key [expr {$direction eq "in" ? "-from" : "-to"}]
            set figures {}
            foreach {delay scenes} {max slow min {slow fast}} {
                set ends [find_timing_paths $key $ports -path_delay $delay -scenes $scenes -group_path_count 1 \
                    -sort_by_slack]
                if {[llength $ends] == 0} {
                    lappend figures none
                    continue
                }
                set slack [get_property [lindex $ends 0] slack]
                if {$slack < 0} {
                    incr missed
                }
                lappend figures [format "%.3f ns" $slack]
            }
            puts [format "Ports %s %s: %s %s, setup slack %s, hold slack %s" $label $::mode $group \
                [expr {$direction eq "in" ? "inputs" : "outputs"}] {*}$figures]
        }
    }
    puts "Ports $label $::mode: [expr {$missed ? "$missed budgets missed" : "every budget met"}]"
}
