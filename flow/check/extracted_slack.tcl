source $::env(FLOW_SCRIPTS)/endpoint_slack.tcl

proc fail {text} {
  puts "FAIL stage-margins: $text"
  exit 1
}

foreach name {ROUTED_DB ROUTED_SDC ROUTED_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "no file for $name at '[expr {[info exists ::env($name)] ? $::env($name) : {}}]'"
  }
}
if {$::env(CORNERS) ne "slow"} {
  fail "the extracted slack is timed with the slow corner alone, not '$::env(CORNERS)'"
}

# detailed route with its own extraction, timed as the route ECO times it
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTED_DB)
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ROUTED_SPEF)
if {[catch {write_endpoint_slack slow $::env(EXTRACTED_SLACK)} message]} {
  fail $message
}

# source line after the header
set channel [open $::env(EXTRACTED_SLACK)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set channel [open $::env(EXTRACTED_SLACK) w]
puts $channel [join [linsert $lines 1 "# timed on [file tail $::env(ROUTED_DB)] with [file tail $::env(ROUTED_SPEF)]"] \n]
close $channel
puts "extracted setup slack of $message endpoints in $::env(EXTRACTED_SLACK)"
