# Setup and hold slack of the routed block at its budgeted ports, at one corner (CORNER), for comparison with the
# hand-off models, which make check-views times against the same budgets
set database $::env(DATABASE)
set spef $::env(SPEF)
set corner $::env(CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# One corner a session, as the models were written
source scripts/read_corner.tcl
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]

# Bits 1:0 of the APB byte address are never read (Orangite-MUD interface specification, Register map), so they
# start no path.
source scripts/port_groups.tcl
set failures 0
dict for {group patterns} $port_groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        puts "port_slack: FAIL, no port of the group $group"
        incr failures
        continue
    }
    set key [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach delay {max min} check {setup hold} {
        set paths [find_timing_paths $key $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "port_slack: FAIL, $corner $group: no $check path"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        lappend figures [format "%s %.3f ns (%s)" $check $slack [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
            puts [format "port_slack: FAIL, %s %s: %s slack %.3f ns" $corner $group $check $slack]
            incr failures
        }
    }
    puts [format "port_slack: %s %-14s %3d ports, %s" $corner $group [llength $ports] [join $figures ", "]]
}
if {$failures} {
    puts "port_slack: FAIL, $failures misses"
    exit 1
}
puts "port_slack: PASS, every budgeted port group meets setup and hold at $corner"
