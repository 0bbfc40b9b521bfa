# ----------------------------------------------------------------------------
# report.tcl
# Timing and design reports at the slow corner
# ----------------------------------------------------------------------------

# report_mode names the constraint mode the session was read in.
set report  $out_dir/timing_$report_mode.rpt
set summary $out_dir/timing_$report_mode.summary

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -format full > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

set handle [open $summary w]
puts $handle [format "mode          %s" $report_mode]
puts $handle [format "setup_wns_ps  %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup_tns_ps  %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "hold_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "hold_tns_ps   %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $handle
report_design_area
puts [exec cat $summary]
