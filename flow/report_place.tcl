# huila_sre placed timing by mode

source flow/settings.tcl
set mode $::env(MODE)
load_stage $build_dir/3_4_place.odb constraints/huila_sre_$mode.sdc
estimate_parasitics -placement

# Report slack at the slow corner, with the fast corner loaded beside it
set report $report_dir/place_timing_$mode.rpt
set slow [sta::find_scene slow]
set wns [sta::worst_slack_scene $slow max]
set tns [sta::total_negative_slack_scene_cmd $slow max]
set summary [format "%s at the slow corner: worst setup slack %.1f ps, TNS %.1f ps" $mode [expr {$wns * 1e12}] [expr {$tns * 1e12}]]
puts $summary
set stream [open $report w]
puts $stream $summary
close $stream
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
