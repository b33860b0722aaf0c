# registers on port paths
# scan_en is left out, because it reaches every scan input.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set inputs {}
  set outputs {}
  foreach port [$block getBTerms] {
    if {[$port getNet] eq "NULL" || [$port getName] in $clock_ports || [$port getName] eq "scan_en"} continue
    if {[$port getIoType] eq "INPUT"} { lappend inputs [$port getNet] } else { lappend outputs [$port getNet] }
  }

  # forward from the inputs
  set seen [dict create]
  while {[llength $inputs]} {
    set net [lindex $inputs end]
    set inputs [lrange $inputs 0 end-1]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        if {[[$term getMTerm] getName] eq "D"} { dict set registers [$inst getName] 1 }
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend inputs [$output getNet] }
      }
    }
  }

  # back from the outputs
  set seen [dict create]
  while {[llength $outputs]} {
    set net [lindex $outputs end]
    set outputs [lrange $outputs 0 end-1]
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        dict set registers [$inst getName] 1
        continue
      }
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend outputs [$input getNet] }
      }
    }
  }
  return $registers
}

# useful skew on failing captures
# Each failing capture register with room on the paths it launches gets a clock buffer between it and its leaf net,
# one stage a round. The setup misses after extraction are captures whose clock comes 55 to 95 ps before their
# launch's, and the hold that the delay takes is repaired by the hold step after it.
proc delay_failing_captures {margin rounds} {
  set block [ord::get_db_block]
  source $::env(TECH_DIR)/clock_cells.tcl
  set buffer [lindex $clock_buffers 0]
  set added 0
  set skipped {}
  set port_registers [port_registers]
  for {set round 1} {$round <= $rounds} {incr round} {
    set leaves [dict create]
    # Path objects lapse at the next timing query, so only names and slacks are kept.
    set ends {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
      lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach end $ends {
      lassign $end endpoint slack
      set pin [get_pins -quiet $endpoint]
      if {$pin eq ""} {
        dict set skipped $endpoint "an output port"
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst findITerm CLK] eq "NULL" || ![string match {*DF*} [[$inst getMaster] getName]]} {
        dict set skipped $name "not a register"
        continue
      }

      # Registers on port paths keep their clock, since their budgets count from the tree's mean arrival.
      if {[dict exists $port_registers [$inst getName]]} {
        dict set skipped $name "on a port path"
        continue
      }

      # room on the launched paths for one more stage
      set room inf
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        set launched [get_property $output slack_max]
        if {[string is double -strict $launched]} { set room [expr {min($room, $launched)}] }
      }
      if {$room ne "inf" && $room - ($margin - $slack) < $margin} {
        dict set skipped $name [format "launched paths have %.1f ps" $room]
        continue
      }
      dict unset skipped $name
      set clock_pin [get_pins $name/CLK]
      dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] [list $clock_pin $inst]
    }
    if {![dict size $leaves]} break

    set dbu [$block getDbUnitsPerMicron]
    dict for {net_name loads} $leaves {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $loads {
        lassign $load pin inst
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins $pin
      }
      set x [expr {$sum_x / double([llength $loads]) / $dbu}]
      set y [expr {$sum_y / double([llength $loads]) / $dbu}]
      insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
        -buffer_name useful_skew_$added -net_name useful_skew_net_$added
      incr added
    }
    utl::info FLW 960 "useful skew round $round: [dict size $leaves] leaf nets delayed by one $buffer"
  }
  dict for {name reason} $skipped {
    utl::info FLW 961 "useful skew left $name: $reason"
  }
  return $added
}
