set log [lindex $argv 0]
if {![file isfile $log]} {
  puts "ci_report: no log $log"
  exit 1
}
set file [open $log]
set lines [split [read $file] \n]
close $file

# lines that mean a clean result
set clean {
  sdc {}
  check_setup {}
  check_placement {}
  check_power_grid {{^\[INFO PSM-0040\] All shapes on net \S+ are connected\.$}}
  supply_pins {}
}
set seen {}
set mode ""
set failures 0
set section ""
foreach line $lines {
  regexp {^BEGIN sdc (\S+)} $line -> mode
  if {[regexp {^BEGIN (\S+)} $line -> name]} {
    set section $name
    dict incr seen $name
    continue
  }
  if {[regexp {^END} $line]} {
    set section ""
    continue
  }
  if {$section eq "" || [string trim $line] eq ""} continue
  set known 0
  foreach pattern [dict get $clean $section] {
    if {[regexp $pattern $line]} { set known 1 }
  }
  if {!$known} {
    puts "ci_report: $section: $line"
    incr failures
  }
}
set expected {sdc 1 check_placement 1 check_power_grid 2 supply_pins 1}
if {$mode ne "shift"} { dict set expected check_setup 1 }
foreach {name count} $expected {
  if {![dict exists $seen $name] || [dict get $seen $name] != $count} {
    puts "ci_report: $name report missing"
    incr failures
  }
}
if {[lsearch -exact $lines "END REPORTS"] < 0} {
  puts "ci_report: the reports end early"
  incr failures
}
if {$failures} {
  puts "ci_report: $log FAIL ($failures)"
  exit 1
}
puts "ci_report: $log PASS"
