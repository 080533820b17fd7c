# Fits the wire RC of the placement and global-route estimates to a routed block's extraction
set database $::env(DATABASE)
set spef $::env(SPEF)
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "flow/wire_rc.tcl"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# The fit takes the unscaled SPEF. Each corner's values are then scaled as extraction scales that corner, so that
# the slow corner's estimates follow sign-off's slow extraction.
set corner slow
source scripts/read_corner.tcl
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set scene [lindex [sta::scenes] 0]
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
if {![grt::have_routes]} {
    error "rc_calibration: $database has no global-route guides"
}

proc least_squares {rows targets} {
    set size [llength [lindex $rows 0]]
    for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j <= $size} {incr j} {
            set normal($i,$j) 0.0
        }
    }
    foreach row $rows target $targets {
        for {set i 0} {$i < $size} {incr i} {
            set x [lindex $row $i]
            for {set j 0} {$j < $size} {incr j} {
                set normal($i,$j) [expr {$normal($i,$j) + $x * [lindex $row $j]}]
            }
            set normal($i,$size) [expr {$normal($i,$size) + $x * $target}]
        }
    }
    for {set i 0} {$i < $size} {incr i} {
        set pivot $i
        for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
            if {abs($normal($k,$i)) > abs($normal($pivot,$i))} {
                set pivot $k
            }
        }
        for {set j 0} {$j <= $size} {incr j} {
            lassign [list $normal($i,$j) $normal($pivot,$j)] normal($pivot,$j) normal($i,$j)
        }
        if {$normal($i,$i) == 0.0} {
            error "rc_calibration: the lengths of the fit are not independent"
        }
        for {set k 0} {$k < $size} {incr k} {
            if {$k == $i} continue
            set factor [expr {$normal($k,$i) / $normal($i,$i)}]
            for {set j $i} {$j <= $size} {incr j} {
                set normal($k,$j) [expr {$normal($k,$j) - $factor * $normal($i,$j)}]
            }
        }
    }
    set result {}
    for {set i 0} {$i < $size} {incr i} {
        lappend result [expr {$normal($i,$size) / $normal($i,$i)}]
    }
    return $result
}

proc dot {a b} {
    set sum 0.0
    foreach x $a y $b {
        set sum [expr {$sum + $x * $y}]
    }
    return $sum
}

proc spread {ratios} {
    set sorted [lsort -real $ratios]
    set count [llength $sorted]
    lmap fraction {0.1 0.5 0.9} {lindex $sorted [expr {int($fraction * ($count - 1))}]}
}

proc positive {label values} {
    foreach value $values {
        if {!($value > 0.0)} {
            error "rc_calibration: $label fit gives $values, which set_layer_rc and set_wire_rc cannot take"
        }
    }
}

# Routing and cut layers of the signal routes
set routing {}
set cuts {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend routing $layer
    } elseif {[$layer getType] eq "CUT"} {
        lappend cuts $layer
    }
}

# Placement lengths
# The placement estimate is linear in the Steiner length, so a unit RC gives each net's length, and a second
# estimate with vertical wires at twice the unit gives its vertical part. A third, with clock wires at twice the
# unit, shows which nets the estimate treats as clock nets, since that is not the netlist's CLOCK type.
proc placement_caps {} {
    estimate_parasitics -placement
    set caps {}
    foreach net [get_nets *] {
        dict set caps [get_full_name $net] [$net wire_capacitance $::scene max]
    }
    return $caps
}
set unit 1e-3
set_wire_rc -resistance $unit -capacitance $unit
set total_caps [placement_caps]
set_wire_rc -h_resistance $unit -h_capacitance $unit -v_resistance $unit -v_capacitance [expr {2 * $unit}]
set vertical_caps [placement_caps]
set_wire_rc -signal -resistance $unit -capacitance $unit
set_wire_rc -clock -resistance $unit -capacitance [expr {2 * $unit}]
set clock_caps [placement_caps]
set farad_per_micron [sta::capacitance_ui_sta $unit]

# Routed and global-route lengths, per net
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [string map {\\ ""} [$net getName]]
    if {![dict exists $total_caps $name]} continue
    set total [expr {[dict get $total_caps $name] / $farad_per_micron}]
    set vertical [expr {[dict get $vertical_caps $name] / $farad_per_micron - $total}]
    set clock [expr {[dict get $clock_caps $name] > 1.5 * [dict get $total_caps $name]}]
    dict set nets $name [dict create clock $clock steiner [list [expr {$total - $vertical}] $vertical] \
        routed [drt::route_layer_lengths [$net getWire]] global [grt::route_layer_lengths $net]]
}

# Extracted wires
# The SPEF must be this database's own: every routed net in it, and no net that the design lacks.
sta::redirect_string_begin
set failed [catch {read_spef $spef} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    error $result
}
if {[regexp {WARNING|not found} $messages]} {
    error "rc_calibration: $spef does not match the nets and pins of $database"
}
set missing 0
foreach name [dict keys $nets] {
    set net [sta::find_net $name]
    set capacitance [expr {$net eq "NULL" ? 0.0 : [$net wire_capacitance $scene max]}]
    if {$capacitance <= 0.0} {
        incr missing
        dict unset nets $name
        continue
    }
    dict set nets $name capacitance [expr {$capacitance * 1e15}]
    dict set nets $name resistance [rsz::sum_parasitic_network_resist $net]
}
if {$missing} {
    error "rc_calibration: $missing routed nets have no capacitance in $spef"
}

# Layers used by the routes
set routed_total {}
set global_total {}
dict for {name data} $nets {
    foreach layer [concat $routing $cuts] {
        set number [$layer getNumber]
        dict incr routed_total $number [lindex [dict get $data routed] $number]
        dict incr global_total $number [lindex [dict get $data global] $number]
    }
}
set layers [lmap layer $routing {expr {[dict get $global_total [$layer getNumber]] > 0 ? $layer : [continue]}}]
set vias [lmap layer $cuts {expr {[dict get $global_total [$layer getNumber]] > 0 ? $layer : [continue]}}]
set via_ohms [lmap via $vias {dict get $::kit_cut_ohms [$via getName]}]
puts "rc_calibration: [dict size $nets] routed nets, layers [lmap layer $layers {$layer getName}]"

proc layer_microns {lengths} {
    lmap layer $::layers {expr {double([lindex $lengths [$layer getNumber]]) / $::micron}}
}
proc via_counts {lengths} {
    lmap via $::vias {lindex $lengths [$via getNumber]}
}

# Unit RC of the routed wires
# For reference only: global routing counts more Metal1 and Metal2 and fewer vias than the routes have, so the
# estimate takes the fit to its own lengths below.
set rows {}
set capacitances {}
set wire_resistances {}
dict for {name data} $nets {
    lappend rows [layer_microns [dict get $data routed]]
    lappend capacitances [dict get $data capacitance]
    lappend wire_resistances [expr {[dict get $data resistance] - [dot [via_counts [dict get $data routed]] $via_ohms]}]
}
set routed_c [least_squares $rows $capacitances]
set routed_r [least_squares $rows $wire_resistances]
foreach layer $layers c $routed_c r $routed_r {
    puts [format "rc_calibration: routed %-9s %8.1f mm, %.4f fF/um, %.4f ohm/um" [$layer getName] \
        [expr {[dict get $routed_total [$layer getNumber]] / $micron / 1000.0}] $c $r]
}

# Layer RC for the global-route estimate
set rows {}
set wire_resistances {}
dict for {name data} $nets {
    lappend rows [layer_microns [dict get $data global]]
    lappend wire_resistances [expr {[dict get $data resistance] - [dot [via_counts [dict get $data global]] $via_ohms]}]
}
set layer_c [least_squares $rows $capacitances]
set layer_r [least_squares $rows $wire_resistances]
positive "layer capacitance" $layer_c
positive "layer resistance" $layer_r

# Wire RC for the placement estimate, horizontal and vertical
foreach kind {signal clock} {
    set rows {}
    set caps {}
    set resistances {}
    dict for {name data} $nets {
        if {[dict get $data clock] != ($kind eq "clock")} continue
        lappend rows [dict get $data steiner]
        lappend caps [dict get $data capacitance]
        lappend resistances [dict get $data resistance]
    }
    if {[llength $rows] < 10} {
        error "rc_calibration: [llength $rows] $kind nets are too few to fit"
    }
    dict set wire_c $kind [least_squares $rows $caps]
    dict set wire_r $kind [least_squares $rows $resistances]
    positive "$kind wire capacitance" [dict get $wire_c $kind]
    positive "$kind wire resistance" [dict get $wire_r $kind]
}

# Fit quality, estimate over extraction of each net's wire capacitance
foreach kind {signal clock} {
    set global_ratios {}
    set placement_ratios {}
    dict for {name data} $nets {
        if {[dict get $data clock] != ($kind eq "clock")} continue
        set extracted [dict get $data capacitance]
        lappend global_ratios [expr {[dot [layer_microns [dict get $data global]] $layer_c] / $extracted}]
        lappend placement_ratios [expr {[dot [dict get $data steiner] [dict get $wire_c $kind]] / $extracted}]
    }
    lassign [spread $global_ratios] global_low global_median global_high
    lassign [spread $placement_ratios] placement_low placement_median placement_high
    puts [format "rc_calibration: %s nets %d, global route %.3f (10%%-90%% %.3f-%.3f), placement %.3f (%.3f-%.3f)" \
        $kind [llength $global_ratios] $global_median $global_low $global_high $placement_median $placement_low \
        $placement_high]
}

# Estimate file
# Values are in the Liberty's units per micron. Resistance is not scaled by corner, as extraction does not
# scale it.
proc ui_resistance {ohms} {
    format %.4E [sta::resistance_sta_ui $ohms]
}
proc ui_capacitance {femtofarads scale} {
    format %.4E [sta::capacitance_sta_ui [expr {$femtofarads * $scale * 1e-15}]]
}
proc wire_rc_line {kind scale option} {
    lassign [dict get $::wire_r $kind] horizontal_r vertical_r
    lassign [dict get $::wire_c $kind] horizontal_c vertical_c
    return "set_wire_rc -$kind$option \\\n        -h_resistance [ui_resistance $horizontal_r]\
        -h_capacitance [ui_capacitance $horizontal_c $scale] \\\n        -v_resistance [ui_resistance $vertical_r]\
        -v_capacitance [ui_capacitance $vertical_c $scale]"
}
proc corner_lines {scale option} {
    set lines {}
    foreach layer $::layers c $::layer_c r $::layer_r {
        lappend lines "set_layer_rc$option -layer [$layer getName] -resistance [ui_resistance $r]\
            -capacitance [ui_capacitance $c $scale]"
    }
    foreach via $::vias ohms $::via_ohms {
        lappend lines "set_layer_rc$option -via [$via getName] -resistance [ui_resistance $ohms]"
    }
    lappend lines [wire_rc_line signal $scale $option] [wire_rc_line clock $scale $option]
    return $lines
}

set lines [list "# Written by scripts/rc_calibration.tcl from [file tail $database] and [file tail $spef]" ""]
lappend lines "# Unscaled extraction, for sessions without the slow and fast corners" {*}[corner_lines 1.0 ""]
dict for {name scale} $::corner_scale {
    lappend lines "" "# Corner $name, capacitance scaled by $scale as extraction scales it" \
        "if {\[sta::find_scene $name\] ne \"NULL\"} \{"
    foreach line [corner_lines $scale " -corner $name"] {
        lappend lines "    [string map [list \n "\n    "] $line]"
    }
    lappend lines "\}"
}
set handle [open $output w]
puts $handle [join $lines "\n"]
close $handle
puts "rc_calibration: wrote $output"
