# Timing model padded where the chip, timing the block through it, would see more slack than the block's own
set corner $::env(VIEW)
set unpadded $::env(UNPADDED)
set padded $::env(PADDED)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
source scripts/model_timing.tcl
source scripts/port_groups.tcl

proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Model of this corner alone in a one-instance top
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(ABSTRACT)
define_corners $corner
read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty -corner $corner $unpadded
set master [[ord::get_db] findMaster orangite_mud]
set top [file join [file dirname $unpadded] top.v]
write_one_instance_top $master $top
read_verilog $top
link_design views_top

# Clocks and budgets as the chip brings them
set library [read_text $unpadded]
set constraints [view_constraints [read_text $::env(CONSTRAINTS)]]
chip_clocks $constraints
neighbour_budgets $constraints $library $corner

# The model's slack at each edge of every budgeted port, at outputs for each load that the block was timed at
set block [read_text $::env(BLOCK_FIGURES)]
set loads {}
dict for {name checks} $block {
    lappend loads {*}[lsearch -all -inline -not [dict keys [dict get $checks max rise]] ""]
}
set figures [port_figures $port_groups [lsort -unique -real $loads]]

# Shortfall of the model against the block, rounded up to the 10 fs steps of the Liberty figures
# OpenSTA holds Liberty figures in single precision, so a shortfall under a tenth of a step (1 fs) is rounding
# and is left out.
proc shortfall {model own} {
    if {$own eq "" || $model eq ""} {
        return 0.0
    }
    set steps [expr {($model - $own) * 1e5}]
    return [expr {$steps > 0.1 ? ceil($steps) / 1e5 : 0.0}]
}

# Padding of each arc table, one figure for a constraint and one at each load for a clock-to-output delay
# A table is indexed by the load on the pin together with the pin's own capacitance, and between its loads
# the padding is interpolated as the delay is. Each load that the block was timed at is therefore checked once
# more, and where the padding falls short there, the two entries around it are raised together.
set pads {}
dict for {name checks} $block {
    set output [expr {[lindex [dict keys [dict get $checks max rise]] 0] ne ""}]
    dict for {delay edges} $checks {
        dict for {edge times} $edges {
            dict for {load own} $times {
                if {$own ne "" && [dict get $figures $name $delay $edge $load] eq ""} {
                    error "pad_model: the block has a $delay path at the $edge edge of $name but the model has no arc"
                }
            }
            if {!$output} {
                dict set pads $name $delay $edge [shortfall [dict get $figures $name $delay $edge ""] [dict get $times ""]]
                continue
            }
            set text [pin_text $library $name]
            set index [table_loads $text]
            regexp {capacitance : ([0-9.]+);} $text -> capacitance
            set padding [lmap load $index {
                set key [format %.5f $load]
                shortfall [dict get $figures $name $delay $edge $key] [dict get $times $key]
            }]
            dict for {load own} $times {
                set at [expr {$load + $capacitance}]
                set upper 1
                while {$upper < [llength $index] - 1 && [lindex $index $upper] < $at} {
                    incr upper
                }
                set low [lindex $index $upper-1]
                set share [expr {($at - $low) / ([lindex $index $upper] - $low)}]
                set covered [expr {(1 - $share) * [lindex $padding $upper-1] + $share * [lindex $padding $upper]}]
                set missing [shortfall [expr {[dict get $figures $name $delay $edge $load] - $covered}] $own]
                lset padding $upper-1 [expr {[lindex $padding $upper-1] + $missing}]
                lset padding $upper [expr {[lindex $padding $upper] + $missing}]
            }
            dict set pads $name $delay $edge $padding
        }
    }
}

# Group figures at the budgets, as make check-views reads them, and the largest padding
dict for {group patterns} $port_groups {
    set names [lmap port [get_ports $patterns] {get_full_name $port}]
    set line [format "pad_model: %s %-14s" $corner $group]
    foreach delay {max min} check {setup hold} {
        set own {}
        set model {}
        set most 0.0
        foreach name $names {
            set key ""
            if {[dict exists $constraints port_load $name]} {
                set key [format %.5f [dict get $constraints port_load $name]]
            }
            foreach edge {rise fall} {
                if {[dict get $block $name $delay $edge $key] ne ""} {
                    lappend own [dict get $block $name $delay $edge $key]
                }
                if {[dict get $figures $name $delay $edge $key] ne ""} {
                    lappend model [dict get $figures $name $delay $edge $key]
                }
                set most [tcl::mathfunc::max $most {*}[dict get $pads $name $delay $edge]]
            }
        }
        append line [format " %s: block %.3f, model %.3f, padded by up to %.3f ns;" $check \
            [tcl::mathfunc::min {*}$own] [tcl::mathfunc::min {*}$model] $most]
    }
    puts [string trimright $line ";"]
}

# Padded arcs
# A constraint is raised by its padding. A clock-to-output arc that needs padding becomes two, since the
# derates widen the block's spread between its latest and earliest output: the late arc, raised for setup, and
# the early arc, lowered for hold. A timer takes the later of two parallel arcs for setup and the earlier for
# hold. OpenSTA keeps only the first of two timing groups that differ in their tables alone, so the early arc
# carries an SDF condition that is always true (1'b1), which changes nothing else.
proc shift_tables {lines offsets sign} {
    set result {}
    set table ""
    foreach line $lines {
        regexp {^\s*(\w+)\(\w+\) \{$} $line -> table
        if {[dict exists $offsets $table] && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
            set shifted [lmap value [split $values ","] offset [dict get $offsets $table] {
                format %.5f [expr {$value + $sign * $offset}]
            }]
            set line $head[join $shifted ","]$tail
        }
        lappend result $line
    }
    return $result
}
proc padded_arc {name lines} {
    if {![dict exists $::pads $name]} {
        return $lines
    }
    set pads [dict get $::pads $name]
    regexp {timing_type : (\w+);} [join $lines "\n"] -> type
    switch $type {
        setup_rising {
            return [shift_tables $lines [dict create rise_constraint [dict get $pads max rise] \
                fall_constraint [dict get $pads max fall]] 1]
        }
        hold_rising {
            return [shift_tables $lines [dict create rise_constraint [dict get $pads min rise] \
                fall_constraint [dict get $pads min fall]] 1]
        }
        rising_edge {
            set late [dict create cell_rise [dict get $pads max rise] cell_fall [dict get $pads max fall]]
            set early [dict create cell_rise [dict get $pads min rise] cell_fall [dict get $pads min fall]]
            if {[tcl::mathfunc::max {*}[concat {*}[dict values $late] {*}[dict values $early]]] == 0} {
                return $lines
            }
            set early [shift_tables $lines $early -1]
            set type [lsearch -regexp $early {timing_type : rising_edge;}]
            set spaces [regsub {\S.*$} [lindex $early $type] ""]
            return [concat [shift_tables $lines $late 1] [linsert $early $type+1 "${spaces}sdf_cond : \"1'b1\";"]]
        }
    }
    return $lines
}

set result {}
set arc {}
set name ""
foreach line [split $library "\n"] {
    if {[llength $arc]} {
        lappend arc $line
        if {$line eq "$indent\}"} {
            lappend result {*}[padded_arc $name $arc]
            set arc {}
        }
        continue
    }
    regexp {^\s*pin\("([^"]+)"\) \{$} $line -> name
    if {[regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
        set arc [list $line]
        continue
    }
    lappend result $line
}
set text [join $result "\n"]
regsub {^/\*[^\n]*\*/\n} $text "/* $::env(GENERATOR) */\n" text
regsub {(comment\s*: )"";} $text "\\1\"Budgeted ports padded to the block's own slack with its derates and clock-gating checks\";" text
set handle [open $padded w]
puts -nonewline $handle $text
close $handle
puts "pad_model: $padded written"
