# Skew and insertion delay of clk over its flops and SRAM clock pins, at one corner (CORNER) and mode (MODE)
set database $::env(DATABASE)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# One corner a session, so that every arrival is that corner's own
source scripts/read_corner.tcl
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl

# Extracted wires once the block is routed, else placement estimates
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # The typical corner takes the nominal extraction.
    set stem [file rootname $database]_skew_${corner}_$mode
    extract_corners $stem
    read_spef [expr {$corner eq "typ" ? "$stem.spef" : "${stem}_$corner.spef"}]
} else {
    estimate_parasitics -placement
}

# Sinks: clock pins of the flops on clk, and the SRAMs' clock pins
set sinks [get_pins -quiet [all_registers -clock clk -clock_pins]]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend sinks {*}[get_pins -quiet [string map {\\ ""} [$inst getName]]/A_CLK]
}
set sinks [lsort -unique $sinks]
set macro_clocks [llength [lsearch -all -glob [lmap pin $sinks {get_full_name $pin}] */A_CLK]]
if {$macro_clocks != 8} {
    error "clock_skew: $macro_clocks SRAM clock pins found, against 8"
}
if {[llength $sinks] == 0} {
    error "clock_skew: no sink of clk found in $database"
}

# Arrival of the rising edge at each sink, late and early, and the third of the core that the sink lies in
set block [ord::get_db_block]
set core [$block getCoreArea]
set third [expr {([$core xMax] - [$core xMin]) / 3.0}]
set regions {west middle east}
set arrivals {}
foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "clock_skew: [get_full_name $pin] has no clock arrival"
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        error "clock_skew: [get_full_name $pin] has no location"
    }
    set region [lindex $regions [expr {min(2, max(0, int(($x - [$core xMin]) / $third)))}]]
    lappend arrivals [list $late $early $region [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]

# Skew and insertion delay over each third and over every sink
puts [format "clock_skew %s: mode %s, %d sinks of clk, limit %.3f ns" $corner $mode [llength $sinks] $limit]
set failed {}
foreach region [concat $regions all] {
    set members [expr {$region eq "all" ? $arrivals : [lsearch -all -inline -exact -index 2 $arrivals $region]}]
    if {[llength $members] == 0} {
        error "clock_skew: no sink in the $region third of the core"
    }
    set latest [lindex $members end]
    set earliest [lindex $members 0]
    set total 0.0
    set earliest_early 1e9
    foreach member $members {
        set total [expr {$total + [lindex $member 0]}]
        set earliest_early [expr {min($earliest_early, [lindex $member 1])}]
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    puts [format "clock_skew %s: %-6s %5d sinks, skew %.3f ns, insertion delay %.3f to %.3f ns, mean %.3f ns, with the early derate on the earliest %.3f ns" \
        $corner $region [llength $members] $skew [lindex $earliest 0] [lindex $latest 0] \
        [expr {$total / [llength $members]}] [expr {[lindex $latest 0] - $earliest_early}]]
    puts [format "clock_skew %s: %-6s earliest %s, latest %s" $corner $region [lindex $earliest 3] [lindex $latest 3]]
    if {$skew > $limit} {
        lappend failed [format "%s %.3f ns" $region $skew]
    }
}

# The spread by 50 ps steps, for the tree's repair
set earliest [lindex $arrivals 0 0]
set histogram {}
foreach arrival $arrivals {
    dict incr histogram [expr {int(floor(([lindex $arrival 0] - $earliest) / 0.05))}]
}
foreach step [lsort -integer [dict keys $histogram]] {
    puts [format "clock_skew %s: %.2f to %.2f ns above the earliest: %d sinks" $corner [expr {$step * 0.05}] \
        [expr {($step + 1) * 0.05}] [dict get $histogram $step]]
}

if {[llength $failed]} {
    puts [format "clock_skew %s: FAIL, skew over %.3f ns in %s" $corner $limit [join $failed ", "]]
    exit 1
}
puts [format "clock_skew %s: PASS, skew within %.3f ns in every third and over all sinks" $corner $limit]
