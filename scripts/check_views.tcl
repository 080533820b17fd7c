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
set buses {}
set directions {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set width 0
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
        set width [expr {max($bit + 1, [dict exists $buses $name] ? [dict get $buses $name] : 0)}]
    }
    dict set buses $name $width
    dict set directions $name [string tolower [$mterm getIoType]]
}
set top [file join $::env(BUILD_DIR) check_views_top.v]
set handle [open $top w]
puts $handle "module views_top ([join [dict keys $buses] {, }]);"
dict for {name width} $buses {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $handle "  [dict get $directions $name] $range$name;"
}
puts $handle "  orangite_mud u_block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $handle "endmodule"
close $handle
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
set sdc [read_text $views/orangite_mud.sdc]
set periods {}
foreach {match clock period} [regexp -all -inline -line {^create_clock -name (\w+) -period ([0-9.]+)} $sdc] {
    dict set periods $clock $period
}
foreach clock {clk pclk} {
    if {![dict exists $periods $clock]} {
        error "check_views: the SDC view defines no clock $clock"
    }
    foreach side {setup hold} {
        if {![regexp -line "^set_clock_uncertainty -$side (\[0-9.\]+) $clock\$" $sdc -> value]} {
            error "check_views: the SDC view gives $clock no $side uncertainty"
        }
        dict set uncertainty $clock $side $value
    }
}
foreach side {early late} {
    if {![regexp -line "^set_timing_derate -$side (\[0-9.\]+)\$" $sdc -> value]} {
        error "check_views: the SDC view has no $side derate"
    }
    set derate($side) $value
}
set budgets {}
foreach {match kind value clock side port} [regexp -all -inline -line \
        {^set_(input|output)_delay ([0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} $sdc] {
    dict set budgets $port $kind $side $value
    dict set budgets $port clock $clock
}
set drivers [regexp -all -inline -line {^set_driving_cell .*$} $sdc]
set loads [regexp -all -inline -line {^set_load .*$} $sdc]
if {[llength $drivers] == 0 || [llength $loads] == 0} {
    error "check_views: the SDC view has no driving cells or no loads"
}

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
proc pin_text {library name} {
    set start [string first "pin(\"$name\")" $library]
    if {$start < 0} {
        return ""
    }
    set end [string first "pin(" $library [expr {$start + 1}]]
    return [string range $library $start [expr {$end < 0 ? "end" : $end - 1}]]
}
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

# Insertion delay that a model carries at a clock pin, for a rising edge
proc clock_tree {library clock side} {
    set pattern "${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\S\\s*values\\(\"(\[-0-9.\]+)\"\\)"
    if {![regexp $pattern [pin_text $library $clock] -> value]} {
        error "check_views: a model carries no ${side}_clock_tree_path at $clock"
    }
    return $value
}

# Clocks as the chip brings them
# Each clock reaches its pin through the SDC view's driving cell and is propagated from there, and the
# neighbours' registers are clocked later by the middle of the model's insertion delay, which the budgets
# below add to their delays. In propagated mode the models' arcs alone time the ports. With both corners
# loaded, OpenSTA would take a macro's clock tree delay from the first library read at every corner, so this
# check reads it from each model itself.
foreach clock {clk pclk} {
    create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
    create_clock -name ${clock}_neighbour -period [dict get $periods $clock]
    foreach name [list $clock ${clock}_neighbour] {
        set_clock_uncertainty -setup [dict get $uncertainty $clock setup] [get_clocks $name]
        set_clock_uncertainty -hold [dict get $uncertainty $clock hold] [get_clocks $name]
    }
}
set_propagated_clock [get_clocks {clk pclk}]
set_clock_groups -asynchronous -group {clk clk_neighbour} -group {pclk pclk_neighbour}
foreach line [concat $drivers $loads] {
    eval $line
}

# The skew script times clk from the SDC view's driving cell at the pin, with the late derate on every sink and
# the early derate on the earliest. The models carry the delay from an ideal edge at the pin, without derates,
# so the driver's delay and the derates are added here. The driver's slower edge into the first clock buffer
# is in neither model, so the figures agree to 0.1 ns, and their spread, which does not hold the driver, to
# 0.02 ns.
set tolerance 0.1
set spread_tolerance 0.02
foreach corner [dict keys $corners] log $skew_logs {
    foreach clock {clk pclk} {
        sta::redirect_string_begin
        report_clock_latency -clock $clock -scenes $corner -digits 4
        set report [sta::redirect_string_end]
        if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $report -> low driver]} {
            error "check_views: no clock latency of $clock at the block's pin at $corner"
        }
        set earliest($clock) [clock_tree $library($corner) $clock min]
        set latest($clock) [clock_tree $library($corner) $clock max]
        set lead($clock) [expr {$driver + ($earliest($clock) + $latest($clock)) / 2}]
        note [format "%s %-4s at the pin after %.3f ns, in the block %.3f to %.3f ns more, neighbours at %.3f ns" \
            $corner $clock $driver $earliest($clock) $latest($clock) $lead($clock)]
        set pin_delay($clock) $driver
    }

    # Budgets from the neighbours' clock, derated as the SDC view derates the block's mean clock arrival
    dict for {name budget} $budgets {
        if {![dict exists $found $name]} continue
        set clock [dict get $budget clock]
        set late [expr {$lead($clock) * $derate(late)}]
        set early [expr {$lead($clock) * $derate(early)}]
        if {[dict exists $budget input]} {
            set_input_delay -clock ${clock}_neighbour -max [expr {[dict get $budget input max] + $late}] [get_ports $name]
            set_input_delay -clock ${clock}_neighbour -min [expr {[dict get $budget input min] + $early}] [get_ports $name]
        } else {
            set_output_delay -clock ${clock}_neighbour -max [expr {[dict get $budget output max] - $early}] [get_ports $name]
            set_output_delay -clock ${clock}_neighbour -min [expr {[dict get $budget output min] - $late}] [get_ports $name]
        }
    }

    # Worst slack of each group against its budget
    dict for {group names} $members {
        set ports [get_ports $names]
        set figures {}
        foreach delay {max min} {
            set key [expr {[string match *input* [get_property [lindex $ports 0] direction]] ? "-from" : "-to"}]
            set ends [find_timing_paths $key $ports -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
            if {[llength $ends] == 0} {
                fail "$corner $group: no $delay path through the model"
                lappend figures none
                continue
            }
            set slack [get_property [lindex $ends 0] slack]
            lappend figures [format "%.3f ns" $slack]
            if {$slack < 0} {
                fail [format "%s %s: %s slack %.3f ns at %s" $corner $group [expr {$delay eq "max" ? "setup" : "hold"}] \
                    $slack [get_full_name [get_property [lindex $ends 0] endpoint]]]
            }
        }
        note [format "%s %-14s %3d ports, setup slack %s, hold slack %s" $corner $group [llength $names] {*}$figures]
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
    set model_last [expr {($pin_delay(clk) + $latest(clk)) * $derate(late)}]
    set model_first [expr {($pin_delay(clk) + $earliest(clk)) * $derate(early)}]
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
