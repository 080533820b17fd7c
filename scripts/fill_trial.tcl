# Metal fill tried on the final database, outside the flow: how far OpenROAD's density_fill takes the block's
# metal density, and what the fill may cost the setup slack at slow. Writes FILL_DIR/filled.def for the GDS and
# the density deck (make fill-trial).
#
# The flow's extraction does not see fill (its SPEF is the same with and without it), so the fill is also
# extracted as metal tied to VSS. Grounded fill loads each wire more than floating fill does, so that slack is
# a bound on the fill's cost, not its value.
set database $::env(DATABASE)
set out $::env(FILL_DIR)
set corner slow
source scripts/read_corner.tcl
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Rules: the kit's metal fill limits (a fill shape at most 5 um wide on Metal1 to Metal5, 10 um on TopMetal1;
# at least 0.42 um from other metal on Metal1 to Metal5 and 3 um on TopMetal1), here with 1 um kept from signal
# metal and 1.2 um between fill shapes, and 4.9 and 3 um on TopMetal1. TopMetal2 is the chip's and gets none.
set layers {
    Metal1 {8 2.0 5.0 1.2 1.0}
    Metal2 {10 5.0 2.0 1.2 1.0}
    Metal3 {30 2.0 5.0 1.2 1.0}
    Metal4 {50 5.0 2.0 1.2 1.0}
    Metal5 {67 2.0 5.0 1.2 1.0}
    TopMetal1 {126 10.0 5.0 3.0 4.9}
}
set entries {}
dict for {name rule} $layers {
    lassign $rule number width height to_fill to_other
    lappend entries [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
        "non-opc": {"datatype": 22, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
        $name $number $name $width $height $to_fill $to_other]
}
set handle [open $out/fill_rules.json w]
puts $handle "{\"layers\": {[join $entries {, }]}, \"outline\": {\"layer\": 39, \"datatype\": 4}}"
close $handle

# No fill over the SRAMs, whose insides the abstract does not show: an obstruction on every filled layer over
# each macro while the fill is made
set held {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach name [dict keys $layers] {
        lappend held [odb::dbObstruction_create $block [$tech findLayer $name] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $held] == 0} {
    error "fill_trial: no SRAM in $database"
}
density_fill -rules $out/fill_rules.json
foreach obstruction $held {
    odb::dbObstruction_destroy $obstruction
}
set fills [$block getFills]
if {[llength $fills] == 0} {
    error "fill_trial: density_fill made no fill"
}
set count {}
foreach fill $fills {
    dict incr count [[$fill getTechLayer] getName]
}
puts "fill_trial: [llength $fills] fill shapes: [join [lmap {name number} $count {format "%s %d" $name $number}] {, }]"
write_def $out/filled.def

# Slack at slow without the fill, then with it tied to VSS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
proc worst {label} {
    foreach delay {max min} check {setup hold} {
        set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
        puts [format "fill_trial: %s, %s %.3f ns at %s" $label $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}
extract_corners $out/unfilled
read_spef $out/unfilled_slow.spef
worst "slow, without fill"

set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
foreach fill $fills {
    set box [$fill getRect]
    odb::dbSBox_create $swire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
}
extract_corners $out/grounded
read_spef $out/grounded_slow.spef
worst "slow, fill tied to VSS"
