# Setup slack of the window path group on the routed block at the slow corner, with no exception on it
set database $::env(DATABASE)
set spef $::env(SPEF)
set_thread_count 4

# Slow corner alone
set corner slow
source scripts/read_corner.tcl
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Exceptions
# No false path, multicycle path or delay bound may name a register of the window network or a lane input, and
# every lane input must end a path of the group.
set handle [open constraints/func.sdc]
set sdc [read $handle]
close $handle
regsub -all {\\\n\s*} $sdc { } sdc
foreach line [split $sdc "\n"] {
    if {[regexp {^\s*set_(false_path|multicycle_path|max_delay|min_delay|disable_timing)} $line] &&
        [regexp {u_window|window_q} $line]} {
        puts "window_slack: FAIL, an exception names the window network: $line"
        exit 1
    }
}

set inputs [lmap pin [get_pins gen_lane*.u_lane.window_q*/D] {get_full_name $pin}]
set ends {}
foreach path [find_timing_paths -path_group window -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
}
set missing [lmap pin $inputs {expr {[dict exists $ends $pin] ? [continue] : $pin}}]
if {[llength $inputs] == 0 || [llength $missing]} {
    puts "window_slack: FAIL, [llength $missing] of [llength $inputs] lane inputs end no path of the window group,\
        first [lrange $missing 0 2]"
    exit 1
}
puts "window_slack: all [llength $inputs] lane inputs end a path of the window group"

# Worst path of the group
set paths [find_timing_paths -path_group window -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
    puts "window_slack: FAIL, the window group has no path"
    exit 1
}
set path [lindex $paths 0]
set slack [get_property $path slack]
puts [format "window_slack: worst %.3f ns, %s to %s" $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
if {$slack < 0} {
    puts [format "window_slack: FAIL, the window group misses setup by %.3f ns" [expr {-$slack}]]
    exit 1
}
puts [format "window_slack: PASS, the window group meets setup with %.3f ns to spare" $slack]
