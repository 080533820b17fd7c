# Error of the placement or global-route wire estimate against a routed block's slow extraction
set database $::env(DATABASE)
set estimate $::env(ESTIMATE)
set spef $::env(SPEF)
set rc_file $::env(RC)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc fail {message} {
    puts "estimate_error: FAIL, $message"
    exit 1
}

if {$estimate ni {placement global_route}} {
    fail "ESTIMATE is $estimate, not placement or global_route"
}

# Slow corner alone
# The scene is named slow so that the RC file's slow-corner values apply, as they do in the flow.
set corner slow
define_corners slow
source scripts/read_corner.tcl
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
source $rc_file
if {$estimate eq "global_route" && ![grt::have_routes]} {
    fail "[file tail $database] has no global-route guides"
}

# Nets of a SPEF file: total wire capacitance (fF), summed resistance (ohm) and the sorted pin names
proc read_spef_nets {path} {
    set handle [open $path r]
    fconfigure $handle -buffersize 4194304
    set names {}
    set nets {}
    set units {}
    set section ""
    set net ""
    while {[gets $handle line] >= 0} {
        if {[string index $line 0] ne "*"} {
            if {$section eq "res" && $line ne ""} {
                set resistance [expr {$resistance + [lindex [split [string trim $line]] end]}]
            }
            continue
        }
        regexp {^(\S+)\s*(\S*)\s*(\S*)} $line -> key first second
        switch -- $key {
            *C_UNIT - *R_UNIT {
                set scale [dict get {FF 1.0 PF 1e3 NF 1e6 OHM 1.0 KOHM 1e3 MOHM 1e6} [string toupper $second]]
                dict set units $key [expr {$first * $scale}]
                dict set units $key,text "$first $second"
            }
            *NAME_MAP {
                set section map
            }
            *PORTS - *POWER_NETS - *GROUND_NETS {
                set section ""
            }
            *D_NET {
                set net [string map {\\ ""} [expr {[dict exists $names $first] ? [dict get $names $first] : $first}]]
                set capacitance [expr {$second * [dict get $units *C_UNIT]}]
                set resistance 0.0
                set pins {}
                set section ""
            }
            *CONN {
                set section conn
            }
            *CAP {
                set section cap
            }
            *RES {
                set section res
            }
            *I - *P {
                if {$section ne "conn"} continue
                set separator [string last : $first]
                if {$key eq "*P" || $separator < 0} {
                    set instance $first
                    set pin ""
                } else {
                    set instance [string range $first 0 [expr {$separator - 1}]]
                    set pin [string range $first [expr {$separator + 1}] end]
                }
                if {[dict exists $names $instance]} {
                    set instance [dict get $names $instance]
                }
                lappend pins [string map {\\ ""} [expr {$pin eq "" ? $instance : "$instance/$pin"}]]
            }
            *END {
                if {$net ne ""} {
                    dict set nets $net [list $capacitance [expr {$resistance * [dict get $units *R_UNIT]}] \
                        [lsort $pins]]
                }
                set net ""
                set section ""
            }
            default {
                if {$section eq "map" && [regexp {^\*\d+$} $key]} {
                    dict set names $key $first
                }
            }
        }
    }
    close $handle
    return [list $nets $units]
}

# Extracted wires
# The estimate is the slow corner's, so the SPEF must be the slow corner's copy with its scaled capacitance unit.
lassign [read_spef_nets $spef] extracted extracted_units
if {![dict exists $extracted_units *C_UNIT] || ![dict exists $extracted_units *R_UNIT]} {
    fail "[file tail $spef] has no capacitance or resistance unit"
}
set slow_unit [expr {[dict get $::corner_scale slow] * 1e3}]
if {abs([dict get $extracted_units *C_UNIT] - $slow_unit) > 1e-6} {
    fail "[file tail $spef] has C_UNIT [dict get $extracted_units *C_UNIT,text], not the slow corner's\
        [dict get $::corner_scale slow] PF"
}

# Estimated wires
# The estimate is written to a temporary SPEF, since its parasitic networks are not kept for the session to read.
set handle [file tempfile estimated_spef estimate_error.spef]
close $handle
estimate_parasitics -[dict get {placement placement global_route global_routing} $estimate] \
    -spef_file $estimated_spef
lassign [read_spef_nets $estimated_spef] estimated estimated_units
file delete $estimated_spef

# Window cone
# The start registers are those of the window path group in the functional constraints.
set start_cells [get_cells {u_window.read_even_q* u_window.read_odd_q* u_window.gen_order* u_window.gen_sample*}]
set end_pins [get_pins gen_lane*.u_lane.window_q*/D]
if {[llength $start_cells] == 0 || [llength $end_pins] == 0} {
    fail "the window path group's registers are not in [file tail $database]"
}
set fanin {}
foreach cell [get_fanin -to $end_pins -flat -only_cells] {
    dict set fanin [get_full_name $cell] 1
}
set cone {}
foreach cell [get_fanout -from [get_pins -of_objects $start_cells -filter "direction == output"] -flat -only_cells] {
    if {[dict exists $fanin [get_full_name $cell]]} {
        dict set cone [get_full_name $cell] 1
    }
}
foreach cell $start_cells {
    dict set cone [get_full_name $cell] 1
}

# Classes of the database's nets
# A window net is driven from the cone and loads the cone or a lane's window register. A long one spans 300 um
# or more.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set classes {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [string map {\\ ""} [$net getName]]
    set clock 0
    set driven 0
    set loads 0
    foreach term [$net getITerms] {
        set instance [string map {\\ ""} [[$term getInst] getName]]
        if {[$term isOutputSignal]} {
            set pin [sta::find_pin $instance/[[$term getMTerm] getName]]
            set clock [expr {$clock || ($pin ne "NULL" && [sta::is_clock $pin])}]
            set driven [expr {$driven || [dict exists $cone $instance]}]
        } elseif {[dict exists $cone $instance] || [string match {gen_lane*.u_lane.window_q*} $instance]} {
            set loads 1
        }
    }
    foreach term [$net getBTerms] {
        set pin [sta::find_pin [$term getName]]
        if {[$term getIoType] eq "INPUT" && $pin ne "NULL" && [sta::is_clock $pin]} {
            set clock 1
        }
    }
    set box [$net getTermBBox]
    set hpwl [expr {double([$box dx] + [$box dy]) / $micron}]
    set labels [expr {$clock ? "clock" : "signal"}]
    if {$driven && $loads} {
        lappend labels window
        if {$hpwl >= 300.0} {
            lappend labels long
        }
    }
    dict set classes $name $labels
}

# Matching
# The routed block has repair cells that the estimated one lacks, so a net is compared only where the
# extraction has the same name and exactly the same pins.
set total [dict size $classes]
set matched 0
set missing 0
set other_count 0
set other_pins 0
set empty 0
set ratios {}
dict for {name labels} $classes {
    if {![dict exists $estimated $name] || ![dict exists $extracted $name]} {
        incr missing
        continue
    }
    lassign [dict get $estimated $name] estimated_c estimated_r estimated_pins
    lassign [dict get $extracted $name] extracted_c extracted_r extracted_pins
    if {[llength $estimated_pins] != [llength $extracted_pins]} {
        incr other_count
        continue
    }
    if {$estimated_pins ne $extracted_pins} {
        incr other_pins
        continue
    }
    if {!($extracted_c > 0.0)} {
        incr empty
        continue
    }
    incr matched
    set r_ratio [expr {$extracted_r > 0.0 ? $estimated_r / $extracted_r : ""}]
    foreach label $labels {
        dict lappend ratios $label,c [expr {$estimated_c / $extracted_c}]
        if {$r_ratio ne ""} {
            dict lappend ratios $label,r $r_ratio
        }
    }
}

proc percentile {sorted fraction} {
    set position [expr {$fraction * ([llength $sorted] - 1)}]
    set low [expr {int(floor($position))}]
    set high [expr {min($low + 1, [llength $sorted] - 1)}]
    set weight [expr {$position - $low}]
    expr {(1.0 - $weight) * [lindex $sorted $low] + $weight * [lindex $sorted $high]}
}

# Report
puts "estimate_error: $estimate estimate of $database at the slow corner with $rc_file"
puts "estimate_error: extraction $spef, with the slow corner's C_UNIT of [dict get $extracted_units *C_UNIT,text]"
puts "estimate_error: $matched of $total nets matched by name and pins, with $missing missing from a SPEF,\
    $other_count of another pin count, $other_pins with other pins of the same count and $empty without\
    extracted capacitance"
foreach {label title} {signal signal clock clock window window long "window long"} {
    if {![dict exists $ratios $label,c]} {
        puts "estimate_error: $title 0 nets matched"
        continue
    }
    set capacitances [lsort -real [dict get $ratios $label,c]]
    set resistance none
    if {[dict exists $ratios $label,r]} {
        set resistance [format %.2f [percentile [lsort -real [dict get $ratios $label,r]] 0.5]]
    }
    puts [format "estimate_error: %s %d nets, estimate over extraction, capacitance median %.2f (10%%-90%%\
        %.2f-%.2f), resistance median %s" $title \
        [llength $capacitances] [percentile $capacitances 0.5] [percentile $capacitances 0.1] \
        [percentile $capacitances 0.9] $resistance]
}

# Too few matches means the SPEF is of another block or of a netlist far from this one.
if {$matched < 0.5 * $total} {
    fail "only $matched of $total nets of [file tail $database] match [file tail $spef]"
}
