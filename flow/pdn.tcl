# Power grid: Metal1 rails, Metal5 straps along the strip, TopMetal1 straps across it and pins on TopMetal1
set start $::env(BUILD_DIR)/2_2_scan.odb
source flow/setup.tcl

# Supply nets
# Each SRAM's periphery and array supplies both join VDD.
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and cross straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 2.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Straps along the strip
# pdngen takes Metal5 in the rail grid for the layer that must cross the rails, so it has a grid of its own.
# Each strap is centred on a rail of its own net, so the rails' via stacks to TopMetal1 never meet a strap of
# the other net. The offset puts the first VDD strap's centre line on the first VDD rail, one row up, and each
# VSS strap lies five rows above its VDD strap.
define_pdn_grid -name strip -voltage_domains CORE
add_pdn_stripe -grid strip -layer Metal5 -width 2.0 -spacing 16.9 -pitch 37.8 -offset 3.78 -starts_with POWER
add_pdn_stripe -grid strip -layer TopMetal1 -width 4.0 -spacing 33.8 -pitch 75.6 -offset 2.0
add_pdn_connect -grid strip -layers {Metal5 TopMetal1}

# SRAM grid
# Metal5 stripes cross every Metal4 supply pin, both the periphery's (low rows) and the array's.
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Between two via stacks, a rail where rows lie may go at most one strap pitch of its net (gap), so that one
# missing stack fails, and its ends at most reach (a strap may stand beyond a macro). In one outline, pdngen put
# no via on the top rail below the odd bank over 2.4 mm, which sign-off's drop analysis found as a 5.8% VDD spot.
proc check_rails {gap reach} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set gap [expr {round($gap * $micron)}]
    set reach [expr {round($reach * $micron)}]

    # Row edges, each stretch once
    set stretches {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach y [list [$box yMin] [$box yMax]] {
            lappend stretches [list $y [$box xMin] [$box xMax]]
        }
    }
    set stretches [lsort -unique $stretches]

    # Metal1 rails and the Metal1 vias on them
    set rails {}
    foreach name {VDD VSS} {
        set boxes {}
        set vias {}
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] eq "Metal1"} {
                        lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    }
                } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set xs {}
            foreach via $vias {
                lassign $via x y
                if {$y >= $y0 && $y <= $y1 && $x >= $x0 && $x <= $x1} {
                    lappend xs $x
                }
            }
            lappend rails [list $name [expr {($y0 + $y1) / 2}] $x0 $x1 [lsort -integer $xs]]
        }
    }

    set failed {}
    foreach stretch $stretches {
        lassign $stretch centre from to
        set covered 0
        foreach rail $rails {
            lassign $rail name y x0 x1 xs
            if {$y != $centre || $x0 > $from || $x1 < $to} continue
            set covered 1

            # The widest gap between vias within the stretch, and the distance from each end to its nearest via
            set worst_gap 0
            foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
                if {$right > $from && $left < $to} {
                    set worst_gap [expr {max($worst_gap, $right - $left)}]
                }
            }
            set worst_end 0
            foreach point [list $from $to] {
                set nearest 1e12
                foreach x $xs {
                    set nearest [expr {min($nearest, abs($x - $point))}]
                }
                set worst_end [expr {max($worst_end, $nearest)}]
            }
            if {$worst_gap > $gap || $worst_end > $reach} {
                lappend failed [format "%s rail at y = %.2f um, rows from x = %.2f to %.2f um, gap %.1f um, end %.1f um" \
                    $name [expr {double($centre) / $micron}] [expr {double($from) / $micron}] \
                    [expr {double($to) / $micron}] [expr {$worst_gap / double($micron)}] \
                    [expr {$worst_end / double($micron)}]]
            }
        }
        if {!$covered} {
            lappend failed [format "no rail along the row edge at y = %.2f um from x = %.2f to %.2f um" \
                [expr {double($centre) / $micron}] [expr {double($from) / $micron}] [expr {double($to) / $micron}]]
        }
    }
    if {[llength $stretches] == 0} {
        error "check_rails: no row found"
    }
    if {[llength $failed]} {
        error "check_rails: [llength $failed] of [llength $stretches] row edges fail: [lrange $failed 0 4]"
    }
    puts "check_rails: [llength $stretches] row edges, vias at most [expr {double($gap) / $micron}] um apart\
        and [expr {double($reach) / $micron}] um from the ends"
}
check_rails 77.0 80.0

# TopVia1 arrays of one net that overlap with their cut rows apart merge into one cut that is too long (TV1.a).
# Where the strip grid's topmost Metal5 strap lies on the core's top rail, pdngen trims the strap to 1.22 um and
# centres its array 0.39 um below the rail stack's array at each TopMetal1 strap. The trimmed strap still meets
# TopMetal1 through the rail stack's array, so the smaller array of each such pair is removed, or the lower one
# where both are alike, which is the trimmed strap's. The check then fails on any pair of arrays left on one TopMetal1 strap whose cut rows are apart but
# closer than a cut and its spacing.
proc topvia_columns {} {
    set block [ord::get_db_block]
    set columns [dict create]
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                if {[[$via getTopLayer] getName] ne "TopMetal1"} continue
                dict lappend columns [list $name [$box xMin] [$box xMax]]                     [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$box yMax] - [$box yMin]}] $box]
            }
        }
    }
    return $columns
}

proc topvia_clashes {reach} {
    set clashes {}
    dict for {column arrays} [topvia_columns] {
        set arrays [lsort -integer -index 0 $arrays]
        foreach lower [lrange $arrays 0 end-1] upper [lrange $arrays 1 end] {
            set apart [expr {[lindex $upper 0] - [lindex $lower 0]}]
            if {$apart > 0 && $apart < $reach} {
                lappend clashes [list $column $lower $upper]
            }
        }
    }
    return $clashes
}

proc fix_topvia_clashes {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    # A TopVia1 cut is 0.42 um, and cuts stand at least 0.42 um apart.
    set reach [expr {round(0.84 * $micron)}]
    set removed 0
    foreach clash [topvia_clashes $reach] {
        lassign $clash column lower upper
        set smaller [expr {[lindex $lower 1] <= [lindex $upper 1] ? $lower : $upper}]
        puts [format "TopVia1: %s array at (%.2f, %.2f) um removed, %.2f um from the next on its strap" \
            [lindex $column 0] [expr {double([lindex $column 1]) / $micron}] [expr {double([lindex $smaller 0]) / $micron}] \
            [expr {double([lindex $upper 0] - [lindex $lower 0]) / $micron}]]
        odb::dbSBox_destroy [lindex $smaller 2]
        incr removed
    }
    set left [topvia_clashes $reach]
    if {[llength $left]} {
        error "fix_topvia_clashes: [llength $left] pairs of TopVia1 arrays still overlap apart: [lrange $left 0 3]"
    }
    puts "TopVia1: $removed arrays removed, no two arrays on a strap closer than a cut and its spacing"
}
fix_topvia_clashes

check_supplies
check_macros
check_constraints
save_stage 2_3_pdn
