# timing at global route, after its repair
set report [open $::env(REPORTS_DIR)/5_1_grt_timing.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
close $report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# endpoint slack for the stage margin check, when its hook is set
if {[info exists ::env(GLOBAL_ROUTE_SLACK_TCL)] && $::env(GLOBAL_ROUTE_SLACK_TCL) ne ""} {
  source $::env(GLOBAL_ROUTE_SLACK_TCL)
}
