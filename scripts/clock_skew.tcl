# Skew and insertion delay of clk over its flops and SRAM clock pins, at one corner (CORNER) and mode (MODE)
set database $::env(DATABASE)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set limit 0.6
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set_thread_count 4

# One corner a session, so that every arrival is that corner's own
set liberty [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_liberty [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
source flow/extraction.tcl
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$liberty.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_liberty.lib
}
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

# Arrival of the rising edge at each sink, late and early
set latest -1e9
set earliest 1e9
set earliest_early 1e9
set total 0.0
set arrivals {}
foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "clock_skew: [get_full_name $pin] has no clock arrival"
    }
    if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
    }
    if {$late < $earliest} {
        set earliest $late
        set earliest_pin [get_full_name $pin]
    }
    set earliest_early [expr {min($earliest_early, $early)}]
    set total [expr {$total + $late}]
    lappend arrivals [list $late [get_full_name $pin]]
}
set skew [expr {$latest - $earliest}]
puts [format "clock_skew %s: mode %s" $corner $mode]
puts [format "clock_skew %s: %d sinks of clk, insertion delay %.3f to %.3f ns, mean %.3f ns" \
    $corner [llength $sinks] $earliest $latest [expr {$total / [llength $sinks]}]]
puts [format "clock_skew %s: earliest %s, latest %s" $corner $earliest_pin $latest_pin]
# The spread by 50 ps steps, and the sinks at either end, for the tree's repair
set arrivals [lsort -real -index 0 $arrivals]
set histogram {}
foreach arrival $arrivals {
    dict incr histogram [expr {int(floor(([lindex $arrival 0] - $earliest) / 0.05))}]
}
foreach step [lsort -integer [dict keys $histogram]] {
    puts [format "clock_skew %s: %.2f to %.2f ns above the earliest: %d sinks" $corner [expr {$step * 0.05}] \
        [expr {($step + 1) * 0.05}] [dict get $histogram $step]]
}
foreach arrival [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
    puts [format "clock_skew %s: %.3f ns at %s" $corner {*}$arrival]
}
puts [format "clock_skew %s: with the early derate on the earliest sink the spread is %.3f ns" \
    $corner [expr {$latest - $earliest_early}]]
if {$skew > $limit} {
    puts [format "clock_skew %s: FAIL, skew %.3f ns over %.1f ns" $corner $skew $limit]
    exit 1
}
puts [format "clock_skew %s: PASS, skew %.3f ns within %.1f ns" $corner $skew $limit]
