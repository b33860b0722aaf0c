source [file join [file dirname [info script]] endpoint_slack.tcl]

# setup slack of every endpoint at SS, for the stage margin check
set slack_file $::env(REPORTS_DIR)/5_global_route_slack.txt
if {[catch {write_endpoint_slack slow $slack_file} count]} {
  # A failure here must not stop the flow, so the file holds the error and the stage margin check fails on it.
  puts "global_route_slack.tcl: $count"
  set channel [open $slack_file w]
  puts $channel "# error: $count"
  close $channel
} else {
  puts "global_route_slack.tcl: setup slack of $count endpoints in $slack_file"
}

# global-route parasitics for the RC correlation check
# Old files are found by pattern, because the tool writes one file for each corner with the corner's name before the
# extension.
set estimate_files [glob -nocomplain $::env(RESULTS_DIR)/5_global_route*.spef]
if {[llength $estimate_files]} {
  file delete {*}$estimate_files
}
if {[catch {estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_global_route.spef} message]} {
  puts "global_route_slack.tcl: $message"
}
