# Skew and insertion delay of clk over its flops and SRAM clock pins, at one corner
set database $::env(DATABASE)
set corner $::env(CORNER)
set limit 0.6
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set_thread_count 4

# One corner a session, so that every arrival is that corner's own
set liberty [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_liberty [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$liberty.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_liberty.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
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
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $database]_clock_$corner.spef
    write_spef $spef
    read_spef $spef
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
if {[llength $sinks] == 0} {
    error "clock_skew: no sink of clk found in $database"
}

# Arrival of the rising edge at each sink, late and early
set latest -1e9
set earliest 1e9
set earliest_early 1e9
set total 0.0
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
}
set skew [expr {$latest - $earliest}]
puts [format "clock_skew %s: %d sinks of clk, insertion delay %.3f to %.3f ns, mean %.3f ns" \
    $corner [llength $sinks] $earliest $latest [expr {$total / [llength $sinks]}]]
puts [format "clock_skew %s: earliest %s, latest %s" $corner $earliest_pin $latest_pin]
puts [format "clock_skew %s: with the early derate on the earliest sink the spread is %.3f ns" \
    $corner [expr {$latest - $earliest_early}]]
if {$skew > $limit} {
    puts [format "clock_skew %s: FAIL, skew %.3f ns over %.1f ns" $corner $skew $limit]
    exit 1
}
puts [format "clock_skew %s: PASS, skew %.3f ns within %.1f ns" $corner $skew $limit]
