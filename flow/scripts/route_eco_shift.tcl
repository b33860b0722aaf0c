source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route_eco_func.odb
set block [ord::get_db_block]

# The shift constraints replace the functional ones in a session of their own, and the parasitics are read first,
# because the shift port budgets count from the mean arrival of the clk registers.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/shift.sdc

# scan_en is set free again, because OpenSTA passes no clock edge through a gate whose test enable is held, and the
# register block's registers would go untimed. The hold checks do not depend on the period, so they then cover shift
# and capture alike.
unset_case_analysis [get_ports scan_en]
source $::env(LAYER_PARASITICS_FILE)

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "ECO shift %-7s %-5s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
}
report_slack before

# hold repair in shift, with only new cells free to move
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose
report_slack hold

detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    $inst setPlacementStatus [dict get $placed $name]
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco_shift.odb
