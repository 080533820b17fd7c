# Metal fill of the routed block, shared by the fill stage and the repair round that follows it

# Fill shapes on Metal1 to Metal5 and TopMetal1 from the layout rules' filler sections (MFil, TM1Fil): 1 to 5 um
# wide on Metal1 to Metal5 and 5 to 10 um on TopMetal1, at least 0.42 and 3 um from other fill and other metal.
# Metal3 to Metal5 keep 0.6 um between fill shapes and 0.8 um to wires and pins. Metal1 and Metal2 keep 0.42 and
# 0.5 um, since with 0.8 um the gaps between the cells' own Metal1 and the Metal2 pin jogs took no fill and both
# layers stayed under their 35% minimum (33.5% in a trial on run r5's routes). TopMetal2 belongs to the chip
# and gets none.
set ::fill_layers {
    Metal1 {8 {5.0 3.0 2.0 1.0} 0.42 0.5}
    Metal2 {10 {5.0 3.0 2.0 1.0} 0.42 0.5}
    Metal3 {30 {5.0 3.0 2.0 1.0} 0.6 0.8}
    Metal4 {50 {5.0 3.0 2.0 1.0} 0.6 0.8}
    Metal5 {67 {5.0 3.0 2.0 1.0} 0.6 0.8}
    TopMetal1 {126 {10.0 7.0 5.0} 3.0 3.0}
}

# Room around critical wires
# Fill beside a wire adds coupling, and on the layers next to it area capacitance. The upper levels of the clock
# tree and the nets of setup paths with little slack at the slow corner keep 2 um on their own layer, and no
# fill runs over or under them within 1 um.
set ::fill_room 2.0
set ::fill_room_adjacent 1.0
set ::fill_slack 0.5

proc write_fill_rules {path} {
    set entries {}
    dict for {name rule} $::fill_layers {
        lassign $rule number sizes to_fill to_other
        lappend entries [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
            "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
            $name $number $name [join $sizes ", "] [join $sizes ", "] $to_fill $to_other]
    }
    set handle [open $path w]
    puts $handle "{\"layers\": {[join $entries {, }]}, \"outline\": {\"layer\": 39, \"datatype\": 4}}"
    close $handle
}

# Clock nets whose loads are all clock buffers or gates
proc upper_clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads 0
        set upper 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            if {![regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} [[[$iterm getInst] getMaster] getName]]} {
                set upper 0
                break
            }
        }
        if {$upper && $loads} {
            lappend nets $net
        }
    }
    return $nets
}

# Nets of setup paths under the slack threshold at the slow corner, as the parasitics read last give them
proc critical_nets {threshold} {
    set nets {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $threshold] {
        foreach point [get_property $path points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# An obstruction on each filled layer over every wire of the nets, bloated by the room on the wire's own layer
# and by the smaller room on the layers above and below
proc hold_room {nets} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set micron [$block getDbUnitsPerMicron]
    set room [expr {round($::fill_room * $micron)}]
    set adjacent [expr {round($::fill_room_adjacent * $micron)}]
    set order [dict keys $::fill_layers]
    set held {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} continue
                set index [lsearch -exact $order [[$shape getTechLayer] getName]]
                if {$index < 0} continue
                foreach offset {-1 0 1} {
                    set layer [lindex $order [expr {$index + $offset}]]
                    if {$layer eq "" || $index + $offset < 0} continue
                    set bloat [expr {$offset == 0 ? $room : $adjacent}]
                    lappend held [odb::dbObstruction_create $block [$tech findLayer $layer] \
                        [expr {[$shape xMin] - $bloat}] [expr {[$shape yMin] - $bloat}] \
                        [expr {[$shape xMax] + $bloat}] [expr {[$shape yMax] + $bloat}]]
                }
            }
        }
    }
    return $held
}

# Fill of the whole block. No fill goes over the SRAMs, whose insides the abstract does not show, or into the room
# of the critical nets; both are held by obstructions while the fill is made.
proc make_fill {rules} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach name [dict keys $::fill_layers] {
            lappend held [odb::dbObstruction_create $block [$tech findLayer $name] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $held] == 0} {
        error "fill: no SRAM in the block"
    }
    set clock_nets [upper_clock_nets]
    set timing_nets [critical_nets $::fill_slack]
    lappend held {*}[hold_room [concat $clock_nets $timing_nets]]
    puts [format "Fill: room kept around %d upper clock nets and %d nets under %.2f ns of setup slack, %d obstructions" \
        [llength $clock_nets] [llength $timing_nets] $::fill_slack [llength $held]]
    density_fill -rules $rules
    foreach obstruction $held {
        odb::dbObstruction_destroy $obstruction
    }
    set count {}
    foreach fill [$block getFills] {
        dict incr count [[$fill getTechLayer] getName]
    }
    if {[dict size $count] != [dict size $::fill_layers]} {
        error "fill: fill on [join [dict keys $count] {, }] only"
    }
    puts "Fill: [llength [$block getFills]] shapes, [join [lmap {name number} $count {format "%s %d" $name $number}] {, }]"
}
