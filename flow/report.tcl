# Placement reports for one mode: timing at both corners, the window group, area and cells
set start $::env(BUILD_DIR)/3_place.odb
source flow/setup.tcl
set reports $build/reports

estimate_parasitics -placement
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/${mode}_setup_slow.txt
report_checks -scenes slow -path_delay max -path_group window -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 > $reports/${mode}_window_slow.txt
report_checks -scenes {slow fast} -path_delay min -group_path_count 5 -digits 3 > $reports/${mode}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${mode}_electrical.txt
report_checks -from [all_inputs] -scenes slow -path_delay max -group_path_count 20 -digits 3 > $reports/${mode}_ports.txt
report_checks -to [all_outputs] -scenes slow -path_delay max -group_path_count 20 -digits 3 >> $reports/${mode}_ports.txt

# Figures
proc figure {label command} {
    sta::redirect_string_begin
    uplevel #0 $command
    set text [sta::redirect_string_end]
    puts "Report $::mode: $label [lindex [regexp -all -inline -- {-?\d+(?:\.\d+)?} $text] end]"
}
figure "setup WNS (ns)" {report_worst_slack -max -digits 3}
figure "setup TNS (ns)" {report_tns -max -digits 3}
figure "hold WNS (ns)" {report_worst_slack -min -digits 3}
figure "window slack at slow (ns)" {report_checks -scenes slow -path_delay max -path_group window -format slack_only -digits 3}
figure "utilization (%)" {report_design_area}

set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr cells
    }
}
puts "Report $mode: placed cells $cells"
report_ports placed
