# worst setup slack of each endpoint in one scene
proc write_endpoint_slack {scene path} {
  if {$scene ni [sta::scenes]} {
    error "no scene named $scene, only [sta::scenes]"
  }
  set report $path.report
  report_checks -path_delay max -scenes $scene -format end -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -no_line_splits > $report

  set slack [dict create]
  set channel [open $report]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max_delay/setup group |Required +Actual$|Endpoint +Delay +Delay +Slack$|-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+) \([^)]*\) +-?[0-9.]+ +-?[0-9.]+ +(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint value]} {
      close $channel
      error "line $number of $report cannot be read: $line"
    }
    if {![dict exists $slack $endpoint] || $value < [dict get $slack $endpoint]} {
      dict set slack $endpoint $value
    }
  }
  close $channel
  if {![dict size $slack]} {
    error "$report lists no endpoint"
  }

  set channel [open $path w]
  puts $channel "# worst setup slack of each endpoint in ps, scene $scene, [dict size $slack] endpoints"
  dict for {endpoint value} $slack {
    puts $channel "$endpoint $value"
  }
  puts $channel "# end"
  close $channel
  file delete $report
  return [dict size $slack]
}
