source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_shift.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "ECO %-7s %-5s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
}

# cells as routed
set routed [dict create]
set file [open $::env(RESULTS_DIR)/5_2_route_cells.tsv]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master location status pins
  dict set routed $name [list $master $location $status $pins]
}
close $file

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

# functional timing after both repairs, on the parasitics before them
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_drt.spef
}
report_slack repaired

# reroute the nets of every changed or moved cell
# A cell whose pins were swapped keeps its master and place, so its connections are compared too. Its old wires reach
# the other pin, which left two opens at LVS.
set changed {}
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] master location status pins
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      if {$pins eq [connections $inst]} {
        continue
      }
      lappend changed $inst
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && "[[$term getMTerm] getName]=[$net getName]" ni [split $pins " "]} {
          dict set nets [$net getName] $net
        }
      }
      continue
    }
  }
  lappend changed $inst
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set own [dict size $nets]

# nets whose wires run over or beside a changed cell
# Nets with a wire on M1 to M3 within 0.1 um across and 0.05 um along the rows of a changed cell are rerouted too. The
# detailed router keeps nets that have wires fixed for its first three iterations, so a kept wire over a new cell's
# pins left a violation until the fourth. The search stops 2 um beyond a net's pins, which a wire seldom passes.
set unit [$block getDbUnitsPerMicron]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - 0.1 * $unit}] [expr {[$box yMin] - 0.05 * $unit}] \
    [expr {[$box xMax] + 0.1 * $unit}] [expr {[$box yMax] + 0.05 * $unit}]]
}
proc overlaps_changed_cell {x0 y0 x1 y1} {
  foreach box $::boxes {
    lassign $box a b c d
    if {$x0 <= $c && $x1 >= $a && $y0 <= $d && $y1 >= $b} {
      return 1
    }
  }
  return 0
}
set reach [expr {2 * $unit}]
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} {
    continue
  }
  set box [$net getTermBBox]
  if {![overlaps_changed_cell [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]} {
    continue
  }
  $paths begin [$net getWire]
  set near 0
  while {!$near && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in {M1 M2 M3} && [overlaps_changed_cell [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    dict set nets [$net getName] $net
  }
}

# The wires are removed before a full global route, which then routes exactly the nets without wires and keeps every
# other net's guides. Its incremental mode, started after the changes, routed none of them.
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO [expr {[llength [$block getInsts]] - [dict size $routed]}] cells added, [llength $changed] changed,\
  $own nets on them and [expr {[dict size $nets] - $own}] nets beside them to reroute"

foreach {layer adjustment} $::env(GRT_PIN_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[dict size $nets] > 0} {
  global_route -allow_congestion -verbose
}

# Kept nets route without their non-default rules, which return afterwards. A trunk rule's double spacing, read back
# from the database, turns the first route's pin vias beside a rail into some 700 violations that the router leaves
# until its fourth iteration.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $nets [$net getName]]} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "ECO [expr {[llength $rules] / 2}] kept nets route without their rule"

set arguments [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -drc_report_iter_step 1 -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
# With no cell added, moved or resized there is nothing to reroute.
if {[dict size $nets] == 0} {
  puts "ECO no net to reroute"
}

# The router can stop on a pin without an access point (DRT-1231) on an untouched net. The nets named in its message
# lose their wires and the route runs again. The router's output is captured, because the returned error holds only
# the message number.
proc eco_detailed_route {} {
  detailed_route {*}$::eco_route_arguments
}
set ::eco_route_arguments $arguments
set ::eco_route_output ""
for {set attempt 1} {[dict size $nets] > 0 && [catch {tee -variable ::eco_route_output eco_detailed_route} message]} \
    {incr attempt} {
  set named 0
  set lines [lsearch -all -inline [split $::eco_route_output \n] {*DRT-1231*}]
  foreach word [regexp -all -inline {[^\s'"(),]+} "$message [join $lines]"] {
    set net NULL
    set term [$block findITerm $word]
    if {$term ne "NULL"} {
      set net [$term getNet]
    } elseif {[set found [$block findNet $word]] ne "NULL"} {
      set net $found
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr named
    }
  }
  if {$named == 0 || $attempt >= 5} {
    error "ECO detailed route failed: $message"
  }
  puts "ECO detailed route stopped ($message: [join $lines]); $named named nets unrouted, routing again"
}

# antennas on the rerouted nets
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$arguments
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_eco_antennas.log
if {![design_is_routed -verbose]} {
  error "the ECO left unrouted nets"
}
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# slack on the rerouted design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
}
report_slack after
report_design_area
