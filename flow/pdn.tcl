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

# Every point of a rail where rows lie reaches a via stack within one strap pitch. In one outline, pdngen put no
# via on the top rail below the odd bank over 2.4 mm, which sign-off's drop analysis found as a 5.8% VDD spot.
proc check_rails {limit} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set limit [expr {round($limit * $micron)}]

    # Stretches of each rail height that rows use, from the rows' edges
    set stretches {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach y [list [$box yMin] [$box yMax]] {
            dict lappend stretches $y [list [$box xMin] [$box xMax]]
        }
    }

    set failed {}
    set count 0
    foreach name {VDD VSS} {
        set rails {}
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
                    lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach rail $rails {
            lassign $rail x0 y0 x1 y1
            set centre [expr {($y0 + $y1) / 2}]
            if {![dict exists $stretches $centre]} continue
            set xs {}
            foreach via $vias {
                lassign $via x y
                if {$y >= $y0 && $y <= $y1 && $x >= $x0 && $x <= $x1} {
                    lappend xs $x
                }
            }
            set xs [lsort -integer $xs]
            foreach stretch [dict get $stretches $centre] {
                lassign $stretch from to
                set from [expr {max($from, $x0)}]
                set to [expr {min($to, $x1)}]
                if {$to <= $from} continue
                incr count
                # The farthest point of the stretch from any via on the rail: an end, or a midpoint between vias
                set points [list $from $to]
                set previous ""
                foreach x $xs {
                    if {$previous ne ""} {
                        set middle [expr {($previous + $x) / 2}]
                        if {$middle > $from && $middle < $to} {
                            lappend points $middle
                        }
                    }
                    set previous $x
                }
                set worst 0
                foreach point $points {
                    set nearest 1e12
                    foreach x $xs {
                        set nearest [expr {min($nearest, abs($x - $point))}]
                    }
                    set worst [expr {max($worst, $nearest)}]
                }
                if {$worst > $limit} {
                    lappend failed [format "%s rail at y = %.2f um, rows from x = %.2f to %.2f um, %.1f um from a via" \
                        $name [expr {double($centre) / $micron}] [expr {double($from) / $micron}] \
                        [expr {double($to) / $micron}] [expr {$worst / double($micron)}]]
                }
            }
        }
    }
    if {$count == 0} {
        error "check_rails: no rail along a row found"
    }
    if {[llength $failed]} {
        error "check_rails: [llength $failed] of $count rail stretches lie too far from a via stack: [lrange $failed 0 4]"
    }
    puts "check_rails: $count rail stretches along rows, each point within [expr {double($limit) / $micron}] um of a via stack"
}
check_rails 75.6

check_supplies
check_macros
check_constraints
save_stage 2_3_pdn
