# Each corner reads the extracted parasitics on its own, because one read for all corners put fast-corner hold
# several ps away from sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# slack at both corners
set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
close $report
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
