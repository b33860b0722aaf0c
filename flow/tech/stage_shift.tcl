source $::env(FLOW_SCRIPTS)/endpoint_slack.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_DB)
read_sdc $::env(SHIFT_SDC)
source $::env(TECH_DIR)/rc.tcl
file mkdir $::env(SHIFT_DIR)

foreach part $::env(SHIFT_PARTS) {
  switch $part {
    placement {
      estimate_parasitics -placement
      unset_propagated_clock [all_clocks]
      write_endpoint_slack slow $::env(SHIFT_DIR)/place.txt
      set_propagated_clock [all_clocks]
      write_endpoint_slack slow $::env(SHIFT_DIR)/cts.txt
    }
    global_route {
      # The routed database is global routed again without the pin access step, which takes an hour of processor
      # time, and the access points stored in the database stand in. The detailed routes are dropped from the loaded
      # copy, because the global router skips nets that have wires.
      foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [set wire [$net getWire]] ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      source $::env(FASTROUTE_TCL)
      global_route -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
      set_propagated_clock [all_clocks]
      estimate_parasitics -global_routing -spef_file $::env(SHIFT_DIR)/global_route.spef
      write_endpoint_slack slow $::env(SHIFT_DIR)/grt.txt
    }
    extracted {
      set_propagated_clock [all_clocks]
      read_spef $::env(SHIFT_SPEF)
      write_endpoint_slack slow $::env(SHIFT_DIR)/extracted.txt
    }
    default {
      error "unknown part $part"
    }
  }
  puts "stage_shift.tcl: $part done"
}
