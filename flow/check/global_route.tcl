proc fail {text} {
  puts "FAIL global-route: $text"
  exit 1
}

foreach name {GATE_DB GATE_SDC GATE_SPEF GATE_FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {GATE_DB GATE_SDC GATE_SPEF} {
  if {![file isfile $::env($name)]} { fail "no file for $name at '$::env($name)'" }
}
set gate_corner $::env(CORNERS)
if {[llength $gate_corner] != 1} { fail "figures are taken one corner at a time, not in '$gate_corner'" }

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATE_DB)
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GATE_SPEF)
source $::env(FLOW_SCRIPTS)/useful_skew.tcl

set output [open $::env(GATE_FIGURES) w]
puts $output "# global route figures, corner $gate_corner"

# slack and design rules
puts $output [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $output [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $output "slew_violations [sta::max_slew_violation_count]"
puts $output "capacitance_violations [sta::max_capacitance_violation_count]"

# clock pins: slew, and the arrival of each register on a port path against the mean of its clock
set port_registers [port_registers]
set worst_slew 0.0
set worst_pin ""
set arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  set cell [get_cells -of_objects $pin]
  if {![dict exists $port_registers [[sta::sta_to_db_inst $cell] getName]]} continue
  foreach clock [get_property $pin clocks] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} continue
    dict lappend arrivals [get_name $clock] [list [get_full_name $pin] [expr {($late + $early) / 2.0}]]
  }
}
if {$worst_pin eq ""} { fail "no clock-pin slew found" }
puts $output [format "clock_pin_slew_ps %.1f %s" $worst_slew $worst_pin]
if {[dict size $arrivals] == 0} { fail "no arrival found at a port register" }
dict for {clock entries} $arrivals {
  set sum 0.0
  foreach entry $entries { set sum [expr {$sum + [lindex $entry 1]}] }
  set mean [expr {$sum / [llength $entries]}]
  set worst 0.0
  set worst_pin ""
  foreach entry $entries {
    set offset [expr {abs([lindex $entry 1] - $mean)}]
    if {$offset >= $worst} {
      set worst $offset
      set worst_pin [lindex $entry 0]
    }
  }
  set period [get_property [get_clocks $clock] period]
  puts $output [format "port_skew_ps %s %.1f %.1f %d %s" $clock $worst $period [llength $entries] $worst_pin]
}
puts $output "# end"
close $output
