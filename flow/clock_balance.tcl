# Clock gates' subtrees balanced on the routed block
# TritonCTS builds a subtree below each clock gate and balances the gates against each other only coarsely. In
# run r3, at the slow corner on extracted wires, the sinks below each gate lay within 0.07 ns of each other in
# all but two subtrees, but the subtrees' arrivals ranged from 2.59 to 3.30 ns, which made 0.71 ns of skew
# against the 0.6 ns target. A gate whose earliest sink comes more than the target before the clock's latest
# sink is given buffers in series ahead of its clock pin, at the gate, until its subtree has risen by what it
# lacks, as long as its own latest sink stays at or before the clock's latest. Ungated flops are taken by the
# leaf buffer that drives them, and that buffer gets the delay on its input.

# The clock gate above a clock net, or "" where the net comes from the clock's port through buffers alone
proc clock_gate_above {net} {
    global clock_gate_cache
    set name [$net getName]
    if {[info exists clock_gate_cache($name)]} {
        return $clock_gate_cache($name)
    }
    set gate ""
    set driver [clock_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set gate $inst
        } elseif {[string match sg13g2_buf_* $master]} {
            set gate [clock_gate_above [[$inst findITerm A] getNet]]
        } else {
            error "clock_gate_above: [$net getName] is driven by $master, neither a buffer nor a clock gate"
        }
    } elseif {[llength [$net getBTerms]] == 0} {
        error "clock_gate_above: [$net getName] has no driver"
    }
    set clock_gate_cache($name) $gate
    return $gate
}

# Arrival of the rising clock edge at each sink of clk, the flops' clock pins and the SRAMs' clock pins, grouped
# by the gate above it, or by the buffer that drives it where no gate is: a dict from the gate's or buffer's name
# (or "" for sinks on the port's own net) to {earliest latest count pins}
proc clock_gate_groups {} {
    global clock_gate_cache
    array unset clock_gate_cache
    set block [ord::get_db_block]
    set sinks [get_pins [all_registers -clock clk -clock_pins]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend sinks {*}[get_pins -quiet [string map {\\ ""} [$inst getName]]/A_CLK]
        }
    }
    set groups [dict create]
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} {
            error "clock_gate_groups: [get_full_name $pin] has no clock arrival"
        }
        # An ungated sink is grouped by the buffer that drives it, which stands for the gate.
        set net [[sta::sta_to_db_pin $pin] getNet]
        set gate [clock_gate_above $net]
        if {$gate eq ""} {
            set driver [clock_driver $net]
            set gate [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
        }
        set key [expr {$gate eq "" ? "" : [$gate getName]}]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] earliest latest count pins
            lappend pins $pin
            dict set groups $key [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}] [incr count] \
                $pins]
        } else {
            dict set groups $key [list $arrival $arrival 1 [list $pin]]
        }
    }
    if {[dict size $groups] == 0} {
        error "clock_gate_groups: no sink of clk found"
    }
    return $groups
}

# Skew of clk over its sinks at the slow corner
proc clock_gate_skew {} {
    set latest 0.0
    set earliest 1e9
    dict for {key group} [clock_gate_groups] {
        lassign $group low high
        set latest [expr {max($latest, $high)}]
        set earliest [expr {min($earliest, $low)}]
    }
    return [expr {$latest - $earliest}]
}

# Worst setup slack at the slow corner of the paths that start at the given clock pins' cells
proc clock_group_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            set slack [get_property $output slack_max]
            if {$slack ne "" && $slack < 1e20} {
                set worst [expr {min($worst, $slack)}]
            }
        }
    }
    return $worst
}

# Puts buffers ahead of the clock pins of early gates where the skew is over the trigger, so that each subtree
# comes within the target of the latest sink; returns the number of buffers added. A subtree rises no further
# than leaves the margin on the setup slack of the paths that start in it, since their capture ends do not
# move with it. Its hold misses are left to the hold repair that follows. The tag keeps each stage's names
# apart.
proc balance_clock_gates {trigger target margin master tag} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "balance_clock_gates: no cell $master"
    }
    set groups [clock_gate_groups]
    set latest 0.0
    set earliest 1e9
    dict for {key group} $groups {
        lassign $group low high
        set latest [expr {max($latest, $high)}]
        set earliest [expr {min($earliest, $low)}]
    }
    puts [format "Clock gates: %d subtrees below gates or ungated leaf buffers, %d sinks on the port's net, arrivals\
        %.3f to %.3f ns, skew %.3f ns, target %.3f ns" [expr {[dict size $groups] - [dict exists $groups ""]}] \
        [expr {[dict exists $groups ""] ? [lindex [dict get $groups ""] 2] : 0}] $earliest $latest \
        [expr {$latest - $earliest}] $target]
    if {$latest - $earliest <= $trigger} {
        puts [format "Clock gates: skew within %.3f ns, nothing raised" $trigger]
        return 0
    }
    set floor [expr {$latest - $target}]

    set added 0
    set raised 0
    set after_low 1e9
    set after_high 0.0
    dict for {key group} $groups {
        lassign $group low high count pins
        set lacks [expr {$floor - $low}]
        set room [expr {$latest - $high}]
        set rise 0.0
        if {$key ne "" && $lacks > 0} {
            set slack [clock_group_slack $pins]
            set room [expr {min($room, $slack - $margin)}]
            if {$room < 0.11} {
                puts [format "Clock gates: %s, %d sinks at %.3f to %.3f ns, left, setup slack %.3f ns from its sinks" \
                    $key $count $low $high $slack]
            }
        }
        if {$key ne "" && $lacks > 0 && $room >= 0.11} {
            set gate [$block findInst $key]
            set clock_pin [$gate findITerm CLK]
            if {$clock_pin eq "NULL"} {
                set clock_pin [$gate findITerm A]
            }
            # The first buffer is taken to add 0.11 ns, about what one added in run r3's routed block.
            set step 0.11
            set chain 0
            while {$rise < $lacks - 0.02 && $rise + $step <= $room && $chain < 8} {
                set name clkdelay_${tag}_$added
                set buffer [odb::dbInst_create $block $cell $name]
                set net [odb::dbNet_create $block ${name}_clk]
                if {$buffer eq "NULL" || $net eq "NULL"} {
                    error "balance_clock_gates: the name $name is taken"
                }
                $net setSigType CLOCK
                set feed [$clock_pin getNet]
                $clock_pin disconnect
                [$buffer findITerm A] connect $feed
                [$buffer findITerm X] connect $net
                $clock_pin connect $net
                $buffer setLocation {*}[$gate getLocation]
                $buffer setPlacementStatus PLACED
                # The buffer's own delay at the slow corner, from its input to its output, with the gate's pin
                # as its load
                set step [expr {[get_property [get_pins $name/X] arrival_max_rise] - \
                    [get_property [get_pins $name/A] arrival_max_rise]}]
                if {$step <= 0} {
                    error "balance_clock_gates: $name shows no delay ($step ns)"
                }
                set rise [expr {$rise + $step}]
                incr added
                incr chain
            }
            if {$chain} {
                incr raised
                puts [format "Clock gates: %s, %d sinks at %.3f to %.3f ns, %d buffers, %.3f ns later" $key $count \
                    $low $high $chain $rise]
            }
        }
        set after_low [expr {min($after_low, $low + $rise)}]
        set after_high [expr {max($after_high, $high + $rise)}]
    }
    puts [format "Clock gates: %d subtrees raised by %d buffers, skew %.3f ns by the sum of the buffers' delays" \
        $raised $added [expr {$after_high - $after_low}]]
    return $added
}
