# Floorplan: outline, macros, rows, tracks and pins
set start $::env(BUILD_DIR)/1_synth.v
source flow/setup.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ABC's buffers go here, and repair_design buffers the placed nets again.
remove_buffers

# Areas
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# Outline
# We froze the outline with the RTL, at 46% utilization for the final RTL's synthesis and a ratio of 3.5. A
# netlist that moves the utilization by more than half a point stops the stage, since the outline no longer fits.
set target_utilization 0.46
set core_width 3607.68
set core_height 1035.72
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($micron)}]
set row_height [expr {[$site getHeight] / double($micron)}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - $target_utilization) > 0.005} {
    error [format "Floorplan: the netlist gives %.1f%% in the frozen outline, against %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# The die leaves 21 sites and 3 rows around the core for the pin escapes.
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Floorplan: %d cells of %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $cell_count $cell_area $macro_area [expr {100 * $utilization}]]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# Tracks
# Pitches of 0.48 across and 0.42 along the rows on every routing layer match the cell pin grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros by master and bank
proc find_macros {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set even [find_macros $block RM_IHPSG13_1P_512x64_c2_bm_bist *even*]
set odd [find_macros $block RM_IHPSG13_1P_512x64_c2_bm_bist *odd*]
set codes [find_macros $block RM_IHPSG13_1P_256x16_c2_bm_bist *]
set estimates [find_macros $block RM_IHPSG13_1P_64x64_c2_bm_bist *]
if {[llength $even] != 3 || [llength $odd] != 3 || [llength $codes] != 1 || [llength $estimates] != 1} {
    error "Floorplan: expected 3 even, 3 odd, 1 codes and 1 estimates macro, found\
        [llength $even], [llength $odd], [llength $codes] and [llength $estimates]"
}

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Residual banks in the east, even on the south edge with pins facing north, odd on the north edge
# Column k of both banks shares x, so each sample's subtract stays in its column.
set halo [expr {20 * $micron}]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set bank_master [[lindex $even 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set bank_step [expr {$bank_width + 2 * $halo}]
set bank_x [expr {$core_ux - 3 * $bank_width - 4 * $halo}]
for {set column 0} {$column < 3} {incr column} {
    set x [expr {$bank_x + $column * $bank_step}]
    place_fixed [lindex $even $column] $x $core_ly MX
    place_fixed [lindex $odd $column] $x [expr {$core_uy - $bank_height}] R0
}

# Codes and channel estimates at the east end of the west flank, pins toward the core
set codes_master [[lindex $codes 0] getMaster]
set estimates_master [[lindex $estimates 0] getMaster]
set flank_x [expr {$bank_x - $halo}]
set codes_x [expr {$flank_x - $halo - [$codes_master getWidth]}]
set estimates_x [expr {$flank_x - $halo - [$estimates_master getWidth]}]
place_fixed [lindex $codes 0] $codes_x $core_ly MX
place_fixed [lindex $estimates 0] $estimates_x [expr {$core_uy - [$estimates_master getHeight]}] R0

# The west flank must keep the APB and symbol pins (x < 200 um) clear of the estimates macro.
if {$estimates_x - $halo < 200 * $micron + $core_lx} {
    error [format "Floorplan: the core is %.0f um wide, too narrow for the west flank" $core_width]
}
if {$core_uy - $core_ly < 2 * $bank_height + 4 * $halo + 100 * $micron} {
    error [format "Floorplan: the core is %.0f um tall, too low for the channel between the banks" $core_height]
}
puts [format "Floorplan: residual banks from x = %.2f um, west flank %.2f um wide" \
    [expr {double($bank_x) / $micron}] [expr {double($flank_x - $core_lx) / $micron}]]

# Halos
# No row lies within 20 um of a macro, so no cell is placed there. Toward the core, each halo ends 1.5 um short
# of a row edge, so that the rail on that edge keeps room for its via stacks to the TopMetal1 straps. Where the
# halo ended 0.1 to 0.3 um from the rail, pdngen left the rail without vias along the whole bank. A halo box is
# held in the macro's own orientation with its corners sorted, so we make it alike above and below, and the
# side away from the core faces the core's edge, where no row lies.
set row_dbu [expr {round($row_height * $micron)}]
set rail_room [expr {round(1.5 * $micron)}]
foreach inst [concat $even $odd $codes $estimates] {
    set box [$inst getBBox]
    if {[$box yMin] == $core_ly} {
        set edge [expr {[$box yMax] + $halo + $rail_room}]
        set row_edge [expr {$core_ly + (($edge - $core_ly + $row_dbu - 1) / $row_dbu) * $row_dbu}]
        set across [expr {$row_edge - $rail_room - [$box yMax]}]
    } else {
        set edge [expr {[$box yMin] - $halo - $rail_room}]
        set row_edge [expr {$core_ly + (($edge - $core_ly) / $row_dbu) * $row_dbu}]
        set across [expr {[$box yMin] - $row_edge - $rail_room}]
    }
    odb::dbBox_create $inst $halo $across $halo $across
}
cut_rows

# Pins
# Each edge's pins lie evenly spaced between two points, snapped to the routing track grid, in the order given.
proc place_edge_pins {names edge from to} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        if {$edge in {north south}} {
            set x [expr {round($along / 0.48) * 0.48}]
            set y [expr {$edge eq "north" ? [$die yMax] / double($micron) : 0.0}]
            place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
        } else {
            set y [expr {round($along / 0.42) * 0.42}]
            place_pin -pin_name $name -layer Metal3 -location [list 0.0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
        }
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Sample stream on the south edge, west of x = 700 um, control first
set south [concat smp_ready smp_valid smp_first [bus smp_data 48]]
place_edge_pins $south south [expr {$margin_x + 20}] 680.0

# APB and soft symbols on the north edge, west of x = 200 um
set north [concat apb_sel apb_enable apb_write [bus apb_addr 12] [bus apb_wdata 32] [bus apb_rdata 32] \
    apb_ready apb_slverr apb_irq sym_ready sym_valid [bus sym_data 8] [bus sym_user 4] [bus sym_index 4]]
place_edge_pins $north north [expr {$margin_x + 2}] 196.0

# Clocks, resets and test on the west edge, with clk at the channel's middle height where its tree starts
set middle [expr {$die_height / 2}]
set west [concat [bus scan_in 9] scan_en test_mode presetn pclk clk rst_n [bus scan_out 9]]
place_edge_pins $west west [expr {$middle - 11 * 10.08}] [expr {$middle + 12 * 10.08}]

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "Floorplan: pins left unplaced: $unplaced"
}

check_macros
check_constraints
save_stage 2_1_floorplan
