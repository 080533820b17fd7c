# Clock buffers split into copies on the same input, each driving a share of the loads in order along the strip,
# so that the tree keeps its number of levels

proc clock_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}

proc clock_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# Splits the buffer that drives net into the given number of copies, and returns the number added. The copies
# stand at the buffer (at = driver), which keeps its input wire short, or each buffer moves amid its own loads
# (at = loads), which keeps the output wires short. The tag keeps the names of each stage's copies apart.
proc split_clock_net {net groups at tag} {
    set block [ord::get_db_block]
    set loads [clock_loads $net]
    set count [llength $loads]
    set driver [clock_driver $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]] || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "split_clock_net: [$net getName] has no buffer to split"
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    set input [[$buffer findITerm A] getNet]
    set ordered {}
    foreach term $loads {
        set box [[$term getInst] getBBox]
        lappend ordered [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $term]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set size [expr {($count + $groups - 1) / $groups}]
    set added 0
    for {set group 1} {$group * $size < $count} {incr group} {
        set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set copy [odb::dbInst_create $block $master "clkbuf_${tag}_${group}_[$buffer getName]"]
        set branch [odb::dbNet_create $block "clknet_${tag}_${group}_[$net getName]"]
        if {$copy eq "NULL" || $branch eq "NULL"} {
            error "split_clock_net: the names for a copy of [$buffer getName] are taken"
        }
        $branch setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $branch
        set x 0
        set y 0
        foreach member $members {
            lassign $member mx my term
            set x [expr {$x + $mx}]
            set y [expr {$y + $my}]
            $term disconnect
            $term connect $branch
        }
        if {$at eq "driver"} {
            $copy setLocation {*}[$buffer getLocation]
        } else {
            $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        }
        $copy setPlacementStatus PLACED
        incr added
    }
    if {$at eq "loads"} {
        set x 0
        set y 0
        set members [lrange $ordered 0 [expr {$size - 1}]]
        foreach member $members {
            set x [expr {$x + [lindex $member 0]}]
            set y [expr {$y + [lindex $member 1]}]
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    }
    puts [format "Clock split: %s drove %d loads, now %d buffers of at most %d" [$net getName] $count [expr {$added + 1}] $size]
    return $added
}

# Splits every clock buffer that drives more than limit loads.
proc split_clock_fanout {limit} {
    set added 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set count [expr {[llength [clock_loads $net]] + [llength [$net getBTerms]]}]
        if {$count > $limit} {
            incr added [split_clock_net $net [expr {($count + $limit - 1) / $limit}] driver split]
        }
    }
    return $added
}

proc check_clock_fanout {limit} {
    set over {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set count [expr {[llength [clock_loads $net]] + [llength [$net getBTerms]]}]
        if {$count > $limit} {
            lappend over "[$net getName] ($count)"
        }
    }
    if {[llength $over]} {
        error "check_clock_fanout: [llength $over] clock nets drive more than $limit loads: [lrange $over 0 4]"
    }
    puts "check_clock_fanout: every clock net drives at most $limit loads"
}
