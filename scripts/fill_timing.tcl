# Timing of the filled block at one corner (CORNER) and mode (MODE), with the fill extracted as metal of VSS
#
# Sign-off extracts the database with OpenRCX, which leaves the fill out, so its slack is that of the block
# without fill. This session extracts the same way with the fill tied to VSS, which loads each wire at least as
# much as the floating fill does, and holds the block to sign-off's targets: setup and hold slack, recovery,
# removal and clock gating, and slew and capacitance limits. Setup at the slow corner keeps the release's margin.
set database $::env(DATABASE)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set setup_floor [expr {$corner eq "slow" ? 0.10 : 0.0}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

source scripts/read_corner.tcl
read_db $database
set fills [llength [[ord::get_db_block] getFills]]
if {$fills == 0} {
    puts "fill_timing: FAIL, $database holds no fill"
    exit 1
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# The typical corner takes the nominal extraction.
set stem [file rootname $database]_fill_${corner}_$mode
extract_corners $stem
read_spef [expr {$corner eq "typ" ? "$stem.spef" : "${stem}_$corner.spef"}]

set failures 0
foreach delay {max min} check {setup hold} floor [list $setup_floor 0.0] {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "fill_timing: FAIL, $corner $mode: no $check path"
        incr failures
        continue
    }
    # Path objects do not outlive another search, so the endpoint is read before the total.
    set path [lindex $paths 0]
    set worst [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set total [sta::total_negative_slack -$delay]
    puts [format "fill_timing: %s %s %s WNS %.3f ns, TNS %.3f ns, at %s" $corner $mode $check $worst $total $endpoint]
    if {$worst < $floor} {
        puts [format "fill_timing: FAIL, %s %s %s slack %.3f ns under %.2f ns" $corner $mode $check $worst $floor]
        incr failures
    }
}

set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts "fill_timing: $corner $mode $slews slew and $loads capacitance violations, $fills fill shapes"
if {$slews || $loads} {
    puts "fill_timing: FAIL, $corner $mode slew or capacitance over its limit"
    report_check_types -max_slew -max_capacitance -violators
    incr failures
}
if {$failures} {
    puts "fill_timing: FAIL, $failures misses at $corner in $mode"
    exit 1
}
puts "fill_timing: PASS at $corner in $mode"
