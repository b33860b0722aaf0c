proc fail {text} {
  puts "FAIL clock-tree: $text"
  exit 1
}

foreach name {CLOCK_TREE_DB CLOCK_TREE_SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "no file for $name at '[expr {[info exists ::env($name)] ? $::env($name) : {}}]'"
  }
}
set measured_corner $::env(CORNERS)
if {[llength $measured_corner] != 1} {
  fail "the tree is measured one corner at a time, not in '$measured_corner'"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_TREE_DB)
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# Arrivals are taken without the derates, so that skew and insertion delay are the tree's own.
unset_timing_derate

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set output [open $::env(CLOCK_TREE_FIGURES) w]
puts $output "# clock tree figures, corner $measured_corner"

# utilisation: cells, taps and macros over the core, leaving out fill and decap
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
puts $output [format "utilisation %.3f area %.1f core %.1f" [expr {100.0 * $area / $core_area}] $area $core_area]

# rising-edge arrival at a register clock pin
# The arrival is read from the path whose tag names the clock's rising edge, because a pin's worst arrival can belong
# to another clock or edge.
proc rising_arrival {pin clock_name} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ \S+ \^max (\S+) \^ } [$path tag] -> clock] && $clock eq $clock_name} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

sta::find_timing_cmd 1
set register_sinks [all_registers -clock [get_clocks reg_clk] -edge_triggered -clock_pins]
foreach clock_name {clk reg_clk} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    fail "no clock $clock_name in $::env(CLOCK_TREE_SDC)"
  }
  set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
  # reg_clk registers are also found under clk, their master clock, and are taken out of its set.
  if {$clock_name eq "clk"} {
    set sinks [lmap pin $sinks { expr {$pin in $register_sinks ? [continue] : $pin} }]
  }
  if {![llength $sinks]} {
    fail "no register is clocked by $clock_name"
  }

  # a sink left on the net of its clock's source means that no tree was built
  set source_nets {}
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend source_nets [[$port getNet] getName]
    } else {
      lappend source_nets [get_full_name [get_nets -of_objects $source]]
    }
  }
  set untreed 0
  set arrivals {}
  set named {}
  foreach pin $sinks {
    if {[get_full_name [get_nets -of_objects $pin]] in $source_nets} { incr untreed }
    set arrival [rising_arrival $pin $clock_name]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "[get_full_name $pin] has no rising arrival of $clock_name at $measured_corner"
    }
    lappend arrivals $arrival
    lappend named [list $arrival [get_full_name $pin]]
  }
  if {$untreed} {
    fail "$untreed of the [llength $sinks] registers of $clock_name hang on its source net: no clock tree to measure"
  }
  set named [lsort -real -index 0 $named]
  foreach item [concat [lrange $named 0 2] [lrange $named end-2 end]] {
    puts [format "%s %s arrival %.1f ps: %s" $measured_corner $clock_name {*}$item]
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
  puts $output [format "clock %s sinks %d min %.1f mean %.1f max %.1f" $clock_name [llength $arrivals] \
    [lindex $arrivals 0] [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]]
}
puts $output "# end"
close $output

# the tool's own summary, for comparison in the log
report_clock_skew -setup
report_clock_latency
