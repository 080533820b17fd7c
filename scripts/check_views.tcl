# Hand-off views read as the chip reads them, in a top that holds one instance of the block
set views $::env(CHECKED_VIEWS)
set skew_logs $::env(SKEW_LOGS)
set notes doc/integration.rst
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

set failures 0
proc fail {message} {
    puts "check_views: FAIL $message"
    incr ::failures
}
proc note {message} {
    puts "check_views: $message"
}
proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}
proc um {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Pin table of the integration notes
# Rows give an edge, a layer, a span along the edge and the pins in order; "``a[0]`` to ``a[7]``" is a bus.
set table {}
set state before
foreach line [split [read_text $notes] "\n"] {
    if {$state eq "before" && [regexp {^edge\s+layer\s+span} $line]} {
        set state header
    } elseif {$state eq "header" && [regexp {^=+\s} $line]} {
        set state body
    } elseif {$state eq "body" && [regexp {^=+\s} $line]} {
        set state done
    } elseif {$state eq "body" && [regexp {^(\w+)\s+(\w+)\s+(x|y) ([0-9.]+) to ([0-9.]+)\s+(.*)$} $line -> edge layer axis low high pins]} {
        lappend table [list $edge $layer $axis $low $high $pins]
    } elseif {$state eq "body" && [string trim $line] ne ""} {
        lset table end 5 "[lindex $table end 5] [string trim $line]"
    }
}
if {$state ne "done" || [llength $table] == 0} {
    error "check_views: no pin table (edge, layer, span, pins) in $notes"
}
set bus {``(\w+)\[(\d+)\]``\s+to\s+``(\w+)\[(\d+)\]``}
set expected {}
set order {}
foreach row $table {
    lassign $row edge layer axis low high pins
    while {[regexp -indices $bus $pins range]} {
        regexp $bus [string range $pins {*}$range] -> name first other last
        if {$name ne $other || $first > $last} {
            error "check_views: unreadable bus in the pin table: [string range $pins {*}$range]"
        }
        set bits {}
        for {set bit $first} {$bit <= $last} {incr bit} {
            lappend bits "``$name\[$bit\]``"
        }
        set pins [string replace $pins {*}$range [join $bits ", "]]
    }
    foreach {match name} [regexp -all -inline {``([^`]+)``} $pins] {
        if {[dict exists $expected $name]} {
            error "check_views: $name is listed twice in the pin table"
        }
        dict set expected $name [list $edge $layer $axis $low $high]
        dict lappend order $edge $name
    }
}
if {![regexp {die is ([0-9,.]+) by ([0-9,.]+) um} [read_text $notes] -> die_width die_height]} {
    error "check_views: the die size is not stated in $notes"
}
set die_width [string map {, ""} $die_width]
set die_height [string map {, ""} $die_height]
note "pin table of $notes: [dict size $expected] pins on [join [dict keys $order] {, }], die $die_width x $die_height um"

# Views, with each timing model in its own corner and the kit's cells for the neighbours' drivers
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $views/orangite_mud.lef
define_corners {*}[dict keys $corners]
dict for {corner cell_corner} $corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    read_liberty -corner $corner $views/orangite_mud_$corner.lib
}
set master [[ord::get_db] findMaster orangite_mud]
if {$master eq "NULL"} {
    error "check_views: $views/orangite_mud.lef has no macro orangite_mud"
}

# One-instance top, its ports named and sized as the block's
source scripts/model_timing.tcl
set top [file join $::env(BUILD_DIR) check_views_top.v]
set directions [write_one_instance_top $master $top]
read_verilog $top
link_design views_top

# Placed at the origin of a die of its own size
set block [ord::get_db_block]
$block setDieArea [odb::new_Rect 0 0 [$master getWidth] [$master getHeight]]
set die [$block getDieArea]
set inst [$block findInst u_block]
$inst setOrigin 0 0
$inst setOrient R0
$inst setPlacementStatus FIRM
set width [um [$die dx]]
set height [um [$die dy]]
note [format "die %.2f x %.2f um, instance at the origin, R0" $width $height]
if {abs($width - $die_width) > 0.005 || abs($height - $die_height) > 0.005} {
    fail [format "the abstract is %.2f x %.2f um, against the notes' %.2f x %.2f um" $width $height $die_width $die_height]
}

# Signal pins against the table
set found {}
set supplies {}
foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name $mterm
        continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } else {
        set edge inside
    }
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set found $name [list $edge $layers $x $y]
}
set mismatches 0
dict for {name place} $found {
    lassign $place edge layers x y
    if {![dict exists $expected $name]} {
        fail "pin $name ($edge, $layers) is not in the notes' pin table"
        incr mismatches
        continue
    }
    lassign [dict get $expected $name] want_edge want_layer axis low high
    set along [expr {$axis eq "x" ? $x : $y}]
    if {$edge ne $want_edge || $layers ne $want_layer || $along < $low || $along > $high} {
        fail [format "pin %s is on the %s edge, %s, at %s = %.2f um, against %s, %s, %s %g to %g um" \
            $name $edge [join $layers /] $axis $along $want_edge $want_layer $axis $low $high]
        incr mismatches
    }
}
dict for {name place} $expected {
    if {![dict exists $found $name]} {
        fail "pin $name of the notes' pin table is not in the abstract"
        incr mismatches
    }
}
dict for {edge names} $order {
    set axis [lindex [dict get $expected [lindex $names 0]] 2]
    set index [expr {$axis eq "x" ? 2 : 3}]
    set placed {}
    dict for {name place} $found {
        if {[lindex $place 0] eq $edge} {
            lappend placed [list [lindex $place $index] $name]
        }
    }
    set placed [lmap item [lsort -real -index 0 $placed] {lindex $item 1}]
    if {$placed ne $names} {
        set first [lsearch -exact -not [lmap one $placed two $names {expr {$one eq $two}}] 1]
        fail "the $edge edge's pin order departs from the table at position $first:\
            [lindex $placed $first] where the table has [lindex $names $first]"
        incr mismatches
        continue
    }
    set positions [lsort -real [lmap name $names {lindex [dict get $found $name] $index}]]
    note [format "%-5s %3d pins on %s, %s = %.2f to %.2f um, in the table's order" $edge [llength $names] \
        [lindex [dict get $expected [lindex $names 0]] 1] $axis [lindex $positions 0] [lindex $positions end]]
}
if {$mismatches == 0} {
    note "every signal pin on its edge, layer and span"
}

# Supplies on TopMetal1 alone
foreach name {VDD VSS} {
    if {![dict exists $supplies $name]} {
        fail "the abstract has no supply pin $name"
        continue
    }
    set layers {}
    set centres {}
    foreach mpin [[dict get $supplies $name] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            lappend centres [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    set layers [lsort -unique $layers]
    set centres [lsort -real $centres]
    if {$layers ne "TopMetal1"} {
        fail "supply pin $name has shapes on [join $layers {, }], against TopMetal1 alone"
        continue
    }
    set pitch [expr {[llength $centres] > 1 ? ([lindex $centres end] - [lindex $centres 0]) / ([llength $centres] - 1) : 0}]
    note [format "%s %d straps on TopMetal1, x = %.2f to %.2f um, pitch %.2f um" $name [llength $centres] \
        [lindex $centres 0] [lindex $centres end] $pitch]
}

# Nothing on TopMetal2
set drawn {}
foreach box [$master getObstructions] {
    dict incr drawn [[$box getTechLayer] getName]
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr drawn [[$box getTechLayer] getName]
        }
    }
}
if {[dict exists $drawn TopMetal2]} {
    fail "the abstract has [dict get $drawn TopMetal2] shapes on TopMetal2"
} else {
    note "TopMetal2: no shape; the abstract draws on [join [lsort [dict keys $drawn]] {, }]"
}

# Constraints of the SDC view: clocks, derates, drivers, loads and port budgets
set constraints [view_constraints [read_text $views/orangite_mud.sdc]]
set budgets [dict get $constraints budgets]

# The budgets apply to the sample, symbol and APB ports.
source scripts/port_groups.tcl
set members {}
dict for {group patterns} $port_groups {
    set names {}
    foreach name [dict keys $found] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {[llength $names] == 0} {
        error "check_views: no port of the group $group"
    }
    dict set members $group $names
    foreach name $names {
        set kind [expr {[dict get $directions [regsub {\[\d+\]$} $name {}]] eq "input" ? "input" : "output"}]
        if {![dict exists $budgets $name $kind max] || ![dict exists $budgets $name $kind min]} {
            fail "port $name has no $kind budget in the SDC view"
        }
    }
}

# Arcs of each model at every budgeted port
# Bits 1:0 of the APB byte address are never read (Orangite-MUD interface specification, Register map), so they
# have no arc.
set unread {apb_addr[0] apb_addr[1]}
foreach corner [dict keys $corners] {
    set library($corner) [read_text $views/orangite_mud_$corner.lib]
    set missing {}
    dict for {group names} $members {
        foreach name $names {
            set kinds [lsort -unique [regexp -all -inline {setup_rising|hold_rising|rising_edge} \
                [pin_text $library($corner) $name]]]
            set input [expr {[dict get $directions [regsub {\[\d+\]$} $name {}]] eq "input"}]
            set want [expr {$name in $unread ? "" : $input ? "hold_rising setup_rising" : "rising_edge"}]
            if {$kinds ne $want} {
                lappend missing $name
            }
        }
    }
    if {[llength $missing]} {
        fail "the $corner model lacks setup, hold or clock-to-output arcs at [llength $missing] ports, first [lrange $missing 0 4]"
    } else {
        note "$corner model: setup and hold arcs at every budgeted input, a clock-to-output arc at every budgeted output"
    }
}

# Clocks as the chip brings them (scripts/model_timing.tcl)
chip_clocks $constraints

# The block's own slack at each port group, from make check-ports
set port_logs [lmap corner [dict keys $corners] {file join $::env(BUILD_DIR) logs port_slack_$corner.log}]
if {[info exists ::env(PORT_LOGS)]} {
    set port_logs $::env(PORT_LOGS)
}

# The skew script times clk from the SDC view's driving cell at the pin, with the late derate on every sink and
# the early derate on the earliest. The models carry the delay from an ideal edge at the pin, without derates,
# so the driver's delay and the derates are added here. The driver's slower edge into the first clock buffer
# is in neither model, so the figures agree to 0.1 ns, and their spread, which does not hold the driver, to
# 0.02 ns.
set tolerance 0.1
set spread_tolerance 0.02
foreach corner [dict keys $corners] log $skew_logs port_log $port_logs {
    set clocks [neighbour_budgets $constraints $library($corner) $corner]
    foreach clock {clk pclk} {
        lassign [dict get $clocks $clock] pin_delay($clock) earliest($clock) latest($clock) lead
        note [format "%s %-4s at the pin after %.3f ns, in the block %.3f to %.3f ns more, neighbours at %.3f ns" \
            $corner $clock $pin_delay($clock) $earliest($clock) $latest($clock) $lead]
    }

    # Worst slack of each group against its budget, and against the block's own
    # make check-ports prints its figures to 1 ps, so the models' are rounded as those are before they are compared.
    set own {}
    if {![file readable $port_log]} {
        fail "$corner: no port slack script output at $port_log (make check-ports)"
    } else {
        foreach {match group count setup hold} [regexp -all -inline -line \
                "^port_slack: $corner (\\w+)\\s+(\\d+) ports, setup (-?\[0-9.\]+) ns \\(\[^)\]*\\), hold (-?\[0-9.\]+) ns" \
                [read_text $port_log]] {
            dict set own $group [list $count $setup $hold]
        }
    }
    dict for {group names} $members {
        set ports [get_ports $names]
        set figures {}
        foreach delay {max min} check {setup hold} {
            set worst [port_slack $ports $delay "" $corner]
            if {[llength $worst] == 0} {
                fail "$corner $group: no $delay path through the model"
                lappend figures none
                continue
            }
            lassign $worst slack endpoint
            set slack [format %.3f $slack]
            lappend figures "$slack ns"
            if {$slack < 0} {
                fail "$corner $group: $check slack $slack ns at $endpoint"
            }
            if {![dict exists $own $group]} continue
            set block [lindex [dict get $own $group] [expr {$check eq "setup" ? 1 : 2}]]
            if {$slack > $block} {
                fail "$corner $group: the model's $check slack $slack ns exceeds the block's own $block ns at $endpoint"
            }
        }
        if {![dict exists $own $group]} {
            fail "$corner $group: no figures of the group in $port_log"
            lappend figures "none of the block's own"
        } else {
            lassign [dict get $own $group] count setup hold
            if {$count != [llength $names]} {
                fail "$corner $group: $port_log times $count ports, against the model's [llength $names]"
            }
            lappend figures "block's own $setup and $hold ns"
        }
        note [format "%s %-14s %3d ports, setup slack %s, hold slack %s, %s" $corner $group [llength $names] {*}$figures]
    }

    # Insertion delay against the skew script's figure
    if {![file readable $log]} {
        fail "$corner: no skew script output at $log (make clock-skew)"
        continue
    }
    set text [read_text $log]
    if {![regexp "clock_skew $corner:" $text]} {
        fail "$corner: $log is the skew script's output for another corner"
        continue
    }
    # The skew script reports every sink on one line, or in its earlier form on two.
    if {![regexp -line {all\s+\d+ sinks, skew [0-9.]+ ns, insertion delay ([0-9.]+) to ([0-9.]+) ns, mean [0-9.]+ ns, with the early derate on the earliest ([0-9.]+) ns} \
            $text -> first last spread] &&
        !([regexp -line {\d+ sinks of clk, insertion delay ([0-9.]+) to ([0-9.]+) ns} $text -> first last] &&
          [regexp -line {with the early derate on the earliest sink the spread is ([0-9.]+) ns} $text -> spread])} {
        fail "$corner: no insertion delay over all sinks in $log"
        continue
    }
    set model_last [expr {($pin_delay(clk) + $latest(clk)) * [dict get $constraints derate late]}]
    set model_first [expr {($pin_delay(clk) + $earliest(clk)) * [dict get $constraints derate early]}]
    set skew_first [expr {$last - $spread}]
    note [format "%s clk insertion delay with the driver and derates: models %.3f to %.3f ns, skew script %.3f to %.3f ns" \
        $corner $model_first $model_last $skew_first $last]
    if {abs($model_last - $last) > $tolerance || abs($model_first - $skew_first) > $tolerance} {
        fail [format "%s: the models' insertion delay departs from the skew script's by %.3f and %.3f ns" $corner \
            [expr {$model_first - $skew_first}] [expr {$model_last - $last}]]
    }
    if {abs(($model_last - $model_first) - $spread) > $spread_tolerance} {
        fail [format "%s: the models' spread %.3f ns departs from the skew script's %.3f ns" $corner \
            [expr {$model_last - $model_first}] $spread]
    }
}

if {$failures} {
    puts "check_views: FAIL, $failures mismatches"
    exit 1
}
puts "check_views: PASS"
