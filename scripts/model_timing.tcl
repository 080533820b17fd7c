# The block timed through its model as the chip times it, for make views and make check-views

# Constraints of an SDC view as write_sdc writes it: clocks, derates, drivers, loads and port budgets
proc view_constraints {sdc} {
    set constraints {}
    foreach {match clock period} [regexp -all -inline -line {^create_clock -name (\w+) -period ([0-9.]+)} $sdc] {
        dict set constraints period $clock $period
    }
    foreach clock {clk pclk} {
        if {![dict exists $constraints period $clock]} {
            error "the SDC view defines no clock $clock"
        }
        foreach side {setup hold} {
            if {![regexp -line "^set_clock_uncertainty -$side (\[0-9.\]+) $clock\$" $sdc -> value]} {
                error "the SDC view gives $clock no $side uncertainty"
            }
            dict set constraints uncertainty $clock $side $value
        }
    }
    foreach side {early late} {
        if {![regexp -line "^set_timing_derate -$side (\[0-9.\]+)\$" $sdc -> value]} {
            error "the SDC view has no $side derate"
        }
        dict set constraints derate $side $value
    }
    dict set constraints budgets {}
    foreach {match kind value clock side port} [regexp -all -inline -line \
            {^set_(input|output)_delay ([0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*\[get_ports \{([^\}]+)\}\]$} $sdc] {
        dict set constraints budgets $port $kind $side $value
        dict set constraints budgets $port clock $clock
    }
    dict set constraints drivers [regexp -all -inline -line {^set_driving_cell .*$} $sdc]
    dict set constraints loads [regexp -all -inline -line {^set_load .*$} $sdc]
    dict set constraints port_load {}
    foreach {match value port} [regexp -all -inline -line {^set_load -pin_load ([0-9.]+) \[get_ports \{([^\}]+)\}\]$} $sdc] {
        dict set constraints port_load $port $value
    }
    if {[llength [dict get $constraints drivers]] == 0 || [llength [dict get $constraints loads]] == 0} {
        error "the SDC view has no driving cells or no loads"
    }
    return $constraints
}

# Verilog top with one instance of the block, its ports named and sized as the block's; returns each port's
# direction
proc write_one_instance_top {master path} {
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
    set handle [open $path w]
    puts $handle "module views_top ([join [dict keys $buses] {, }]);"
    dict for {name width} $buses {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $handle "  [dict get $directions $name] $range$name;"
    }
    puts $handle "  orangite_mud u_block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
    puts $handle "endmodule"
    close $handle
    return $directions
}

# A pin's part of a model's Liberty text
proc pin_text {library name} {
    set start [string first "pin(\"$name\")" $library]
    if {$start < 0} {
        return ""
    }
    set end [string first "pin(" $library [expr {$start + 1}]]
    return [string range $library $start [expr {$end < 0 ? "end" : $end - 1}]]
}

# Insertion delay that a model carries at a clock pin, for a rising edge
proc clock_tree {library clock side} {
    set pattern "${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\S\\s*values\\(\"(\[-0-9.\]+)\"\\)"
    if {![regexp $pattern [pin_text $library $clock] -> value]} {
        error "a model carries no ${side}_clock_tree_path at $clock"
    }
    return $value
}

# Clocks as the chip brings them
# Each clock reaches its pin through the SDC view's driving cell and is propagated from there, and the
# neighbours' registers are clocked later by the middle of the model's insertion delay, which the budgets add
# to their delays (neighbour_budgets). In propagated mode the model's arcs alone time the ports.
proc chip_clocks {constraints} {
    foreach clock {clk pclk} {
        create_clock -name $clock -period [dict get $constraints period $clock] [get_ports $clock]
        create_clock -name ${clock}_neighbour -period [dict get $constraints period $clock]
        foreach name [list $clock ${clock}_neighbour] {
            set_clock_uncertainty -setup [dict get $constraints uncertainty $clock setup] [get_clocks $name]
            set_clock_uncertainty -hold [dict get $constraints uncertainty $clock hold] [get_clocks $name]
        }
    }
    set_propagated_clock [get_clocks {clk pclk}]
    set_clock_groups -asynchronous -group {clk clk_neighbour} -group {pclk pclk_neighbour}
    foreach line [concat [dict get $constraints drivers] [dict get $constraints loads]] {
        eval $line
    }
}

# Budgets from the neighbours' clocks at one corner, derated as the SDC view derates the block's mean clock
# arrival. With both corners loaded, OpenSTA would take a macro's clock tree delay from the first library read
# at every corner, so the delay is read from the model's own text. Returns, for each clock, the delay of the
# driving cell into the pin, the model's insertion delay range and the neighbours' lead.
proc neighbour_budgets {constraints library corner} {
    set clocks {}
    foreach clock {clk pclk} {
        sta::redirect_string_begin
        report_clock_latency -clock $clock -scenes $corner -digits 4
        set report [sta::redirect_string_end]
        if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $report -> low driver]} {
            error "no clock latency of $clock at the block's pin at $corner"
        }
        set earliest [clock_tree $library $clock min]
        set latest [clock_tree $library $clock max]
        dict set clocks $clock [list $driver $earliest $latest [expr {$driver + ($earliest + $latest) / 2}]]
    }
    set late [dict get $constraints derate late]
    set early [dict get $constraints derate early]
    dict for {name budget} [dict get $constraints budgets] {
        set port [get_ports -quiet $name]
        if {[llength $port] == 0} continue
        set clock [dict get $budget clock]
        set lead [lindex [dict get $clocks $clock] 3]
        if {[dict exists $budget input]} {
            set_input_delay -clock ${clock}_neighbour -max [expr {[dict get $budget input max] + $lead * $late}] $port
            set_input_delay -clock ${clock}_neighbour -min [expr {[dict get $budget input min] + $lead * $early}] $port
        } else {
            set_output_delay -clock ${clock}_neighbour -max [expr {[dict get $budget output max] - $lead * $early}] $port
            set_output_delay -clock ${clock}_neighbour -min [expr {[dict get $budget output min] - $lead * $late}] $port
        }
    }
    return $clocks
}

# Worst slack and its endpoint over the paths from input ports or to output ports, for setup (max) or hold
# (min), with a rise or fall at the port or either edge; empty where no constrained path starts or ends there
proc port_slack {ports delay {edge ""} {corner ""}} {
    set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "from" : "to"}]
    set key [expr {$edge eq "" ? "-$side" : "-${edge}_$side"}]
    set scenes [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    set worst {}
    foreach path [find_timing_paths $key $ports -path_delay $delay {*}$scenes -group_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$path slack]]
        if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

# Worst slack at each edge of every port of the groups, for setup (max) and hold (min), and at outputs for each
# of the loads, keyed by port, delay, edge and load (none at inputs)
proc port_figures {port_groups loads} {
    set figures {}
    set outputs {}
    dict for {group patterns} $port_groups {
        foreach port [get_ports $patterns] {
            if {[get_property $port direction] ne "input"} {
                lappend outputs $port
                continue
            }
            foreach delay {max min} {
                foreach edge {rise fall} {
                    dict set figures [get_full_name $port] $delay $edge "" [lindex [port_slack $port $delay $edge] 0]
                }
            }
        }
    }
    foreach load $loads {
        set_load -pin_load $load $outputs
        foreach port $outputs {
            foreach delay {max min} {
                foreach edge {rise fall} {
                    dict set figures [get_full_name $port] $delay $edge [format %.5f $load] \
                        [lindex [port_slack $port $delay $edge] 0]
                }
            }
        }
    }
    return $figures
}

# Loads at which a model's tables are indexed
proc table_loads {library} {
    set loads {}
    foreach {match values} [regexp -all -inline {index_1\("([^"]*)"\)} $library] {
        lappend loads {*}[split [string map {" " ""} $values] ","]
    }
    return [lsort -unique -real $loads]
}
