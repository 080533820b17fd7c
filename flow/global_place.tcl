# Port buffers, then global placement, timing driven
set start $::env(BUILD_DIR)/2_3_pdn.odb
source flow/setup.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Port buffers
# Every signal port that reaches logic gets a buffer of its own, legal at the row and site nearest its pin and
# fixed while the cells are spread, so that the port budgets see one short wire at each pin. Clock ports are
# left to the tree. scan_in, scan_out and scan_en reach no logic until the chains are stitched, which buffers
# them then. buffer_ports would skip test_mode, which case analysis holds, so every port goes through
# insert_buffer.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set buffer_cell sg13g2_buf_4
set buffer_width [[[ord::get_db] findMaster $buffer_cell] getWidth]
set taken {}

proc free_spot {row_y x0 x1} {
    foreach span [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}] {
        lassign $span from to
        if {$x0 < $to && $from < $x1} {
            return 0
        }
    }
    return 1
}

# Rows are tried outward from the pin's nearest point in the core, and along each row a few sites either side.
proc place_at_pin {inst pin_x pin_y} {
    set best {}
    foreach row $::rows {
        lassign $row y x_min x_max orient
        set x [expr {$x_min + (($pin_x - $x_min) / $::site_dbu) * $::site_dbu}]
        foreach shift {0 -1 1 -2 2 -3 3 -4 4 -6 6 -8 8} {
            set x0 [expr {$x + $shift * $::buffer_width}]
            set x0 [expr {max($x_min, min($x0, $x_max - $::buffer_width))}]
            set x1 [expr {$x0 + $::buffer_width}]
            if {![free_spot $y $x0 $x1]} continue
            set distance [expr {abs($x0 + $::buffer_width / 2 - $pin_x) + abs($y - $pin_y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $x0 $y $orient]
            }
        }
    }
    if {$best eq {}} {
        error "Port buffers: no free site for [$inst getName]"
    }
    lassign $best distance x y orient
    dict lappend ::taken $y [list $x [expr {$x + $::buffer_width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $distance
}

set buffered {}
set farthest 0
foreach term [$block getBTerms] {
    set name [$term getName]
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match scan_in* $name] ||
        [string match scan_out* $name] || $name in {clk pclk}} continue
    if {[llength [$net getITerms]] == 0} continue
    set box [[lindex [$term getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set base port_buffer_[string map {[ _ ] {}} $name]
    if {[$term getIoType] eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell $buffer_cell -net [sta::find_net [$net getName]] -buffer_name $base]
    } else {
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [sta::find_pin $name] -buffer_name $base]
    }
    # insert_buffer appends a number to the name that it is given.
    set inst [sta::sta_to_db_inst $buffer]
    $inst rename $base
    set farthest [expr {max($farthest, [place_at_pin $inst $pin_x $pin_y])}]
    lappend buffered $inst
}
puts [format "Port buffers: %d ports buffered, each buffer within %.1f um of its pin" [llength $buffered] \
    [expr {double($farthest) / $micron}]]

# Cells fill about 30% of the free rows. A target density of 0.5 keeps related logic close and leaves room for
# the buffers of the later repairs.
global_placement -timing_driven -density 0.5
foreach inst $buffered {
    $inst setPlacementStatus PLACED
}
global_connect

estimate_parasitics -placement
report_design_area
check_macros
check_supplies unplaced
check_constraints
save_stage 3_1_global_place
