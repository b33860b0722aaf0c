source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires
# They are extracted in a session of their own (route_extract.tcl), because after extract_parasitics in this session
# the detailed router found most existing wires broken.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
}

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "ECO %-7s %-5s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
}
report_slack before

# cells as routed, for the sessions after this one
# Each cell's pins and nets are kept too, since a pin swap changes neither master nor place.
proc connections {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins "[[$term getMTerm] getName]=[$net getName]"
    }
  }
  return [join [lsort $pins] " "]
}
set routed [dict create]
set file [open $::env(RESULTS_DIR)/5_2_route_cells.tsv w]
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] [connections $inst]]
  dict set routed [$inst getName] $state
  puts $file [join [list [$inst getName] {*}$state] \t]
}
close $file

# setup and hold repair, with only new and resized cells free to move
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

source $::env(FLOW_SCRIPTS)/useful_skew.tcl
delay_failing_captures $::env(ECO_SETUP_MARGIN) 3
report_slack skew

# slew and load, ahead of setup, whose sizing then covers the new buffers
if {[catch {repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose} message]} {
  puts "ECO repair_design stopped: $message"
}
report_slack design

# Setup is repaired by sizing and pin swaps alone. Moves that insert buffers need global routes, which a loaded routed
# database lacks, and stopped with RSZ-0074.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap -repair_tns 100 -verbose
report_slack setup

# Hold buffers may take setup slack down to the margin below, not to zero, because the rerouted nets come out some
# picoseconds away from the extracted figure that the repair works on.
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -max_buffer_percent 5 -verbose

report_slack hold

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
if {[catch {detailed_placement}]} {
  puts "ECO no room beside the locked cells, legalising with every cell free"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
      $inst setPlacementStatus [lindex [dict get $routed $name] 2]
    }
  }
  detailed_placement
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    $inst setPlacementStatus [lindex [dict get $routed $name] 2]
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco_func.odb
