set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock nets below a net, each as {net leaf}
# A net is a leaf when it drives any cell other than a buffer or inverter. Buffers outside the clock-cell list are
# followed too, because the tree builder's repair of long wires uses them.
proc clock_nets {start} {
  set found {}
  set nets [list $start]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set leaf 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {*INV*} [[$inst getMaster] getName]]} {
        set leaf 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
    lappend found [list $net $leaf]
  }
  return $found
}

# divider gate's clock input
# The delay buffers on the divider gate's clock input are removed. The tree builder's latency balancer finds no path
# to the registers behind the gate (CTS-0179) and pads the input with about 430 ps of buffers, which made reg_clk
# arrive that much after clk.
set gate_clock [[$block findInst u_clock_divider/u_clock_gate/u_cell] findITerm CLK]
set removed 0
while 1 {
  set net [$gate_clock getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
  set buffer [$driver getInst]
  if {![string match {*delaybuf_*} [$buffer getName]]} break
  set upstream [[$buffer findITerm A] getNet]
  $gate_clock disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $gate_clock connect $upstream
  incr removed
}
utl::info FLW 946 "$removed delay buffers taken off the divider gate's clock input"

set roots [list [[$block findBTerm clk] getNet]]
source $::env(TECH_DIR)/clock_cells.tcl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_gates} { lappend roots [[$inst findITerm GCLK] getNet] }
}
set tree {}
foreach root $roots { lappend tree {*}[clock_nets $root] }

# tree cells in the main flavour
# Fast-flavour buffers picked by the repair of long clock wires are swapped for their main-flavour twins, which have
# the same footprint, so that the tree behaves alike at every corner.
set swapped 0
foreach entry $tree {
  set driver [[lindex $entry 0] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} continue
  replace_cell [$inst getName] $twin
  incr swapped
}
utl::info FLW 945 "$swapped fast-flavour clock buffers moved to the main flavour"

# trunk split
# Every trunk net with CLOCK_TRUNK_LOADS buffers or more gets a clock buffer for each group of up to four loads, at
# the group's centre, and every branch below it gains one buffer. The tree builder stops its H-tree at 15 sinks, so a
# last trunk net reached up to 21 leaf buffers over 133 um and delayed its far leaves up to 60 ps more at global
# route than the estimate that balancing and hold repair used.
proc load_groups {loads} {
  if {[llength $loads] <= 4} { return [list $loads] }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set keyed {}
  foreach load $loads { lappend keyed [list $load [lindex [$load getAvgXY] $index]] }
  set sorted [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]]
}
set trunk_buffer [$db findMaster [lindex $clock_buffers end]]
set split_nets 0
set split_buffers 0
foreach entry [clock_nets [[$block findBTerm clk] getNet]] {
  set net [lindex $entry 0]
  set loads {}
  set buffers 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lappend loads $load
    if {[string match {BUF*} [[[$load getInst] getMaster] getName]]} { incr buffers }
  }
  if {$buffers < $::env(CLOCK_TRUNK_LOADS)} continue
  foreach group [load_groups $loads] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign [$load getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set buffer [odb::dbInst_create $block $trunk_buffer "clkbuf_trunk_$split_buffers"]
    set branch [odb::dbNet_create $block "clknet_trunk_$split_buffers"]
    $branch setSigType CLOCK
    foreach load $group {
      $load disconnect
      $load connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  incr split_nets
}
global_connect
utl::info FLW 955 "$split_nets clock trunk nets split with $split_buffers buffers"

# macro clock pins onto the register tree
# Each macro gets a clock buffer of its own, driven by the same net as the nearest leaf buffer of registers, so that
# it sees the clock one buffer below the same branch. Hung on the leaf net itself, the clock pins of two reorder banks,
# 25 fF each, drove that leaf's registers to 145 ps of slew at TT.
set macro_buffer [lindex $clock_buffers end]
set macro_pins {}
foreach entry $::macro_clock_pins {
  dict lappend macro_pins [lindex $entry 0] $entry
}
set index 0
dict for {inst_name entries} $macro_pins {
  set source [lindex [lindex $entries 0] 2]
  set iterms {}
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    set iterm [[$block findInst $inst_name] findITerm [lindex $entry 1]]
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend iterms $iterm
  }
  set pin_x [expr {$sum_x / [llength $iterms]}]
  set pin_y [expr {$sum_y / [llength $iterms]}]
  if {[lindex $source 0] eq "port"} {
    set start [[$block findBTerm [lindex $source 1]] getNet]
  } else {
    set start [[[$block findInst [lindex $source 1]] findITerm [lindex $source 2]] getNet]
  }
  set best ""
  set best_distance inf
  foreach candidate [clock_nets $start] {
    lassign $candidate net leaf
    set driver [$net getFirstOutput]
    if {!$leaf || $driver eq "NULL"} continue
    set registers 0
    foreach load [$net getITerms] {
      if {[string match {*DF*} [[[$load getInst] getMaster] getName]]} { set registers 1 }
    }
    if {!$registers} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 942 "no leaf of the clock tree from $source for $inst_name" }
  set parent [[[$best getFirstOutput] getInst] findITerm A]
  set buffer [odb::dbInst_create $block [$db findMaster $macro_buffer] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$parent getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 [format "%s on its own %s below %s, %.1f um from the leaf driver" $inst_name $macro_buffer \
    [[$parent getNet] getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect

# divider gate level
# The tree builder hangs the divider's gate on a leaf, which put the reg_clk registers about 170 ps after the clk
# registers, so the gate's clock pin is moved up the clk tree. The six nets whose arrival plus the delay below the gate
# comes nearest the mean clk arrival are each tried with the parasitics estimated again, and the one that brings the
# two means closest is kept. A choice from one estimate alone left reg_clk 105 ps late.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} { utl::error FLW 949 "no clock arrival found on [llength $pins] register clock pins" }
  return [expr {$sum / $count}]
}
set core_arrival [mean_arrival [all_registers -clock clk -edge_triggered -clock_pins]]
set register_arrival [mean_arrival [all_registers -clock reg_clk -edge_triggered -clock_pins]]
set divider [$block findInst u_clock_divider/u_clock_gate/u_cell]
set divider_clock [$divider findITerm CLK]
set divider_arrival [get_property [get_pins u_clock_divider/u_clock_gate/u_cell/CLK] arrival_max_rise]
set target [expr {$core_arrival - ($register_arrival - $divider_arrival)}]
set candidates {}
foreach entry [clock_nets [[$block findBTerm clk] getNet]] {
  set net [lindex $entry 0]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set arrival [get_property $driver_pin arrival_max_rise]
  if {![string is double -strict $arrival]} continue
  lappend candidates [list $net [expr {abs($arrival - $target)}]]
}
if {![llength $candidates]} { utl::error FLW 950 "no clk tree net for the divider gate" }
set old_net [$divider_clock getNet]
set old_name [$old_net getName]
set best ""
set best_offset inf
foreach candidate [lrange [lsort -real -index 1 $candidates] 0 5] {
  set net [lindex $candidate 0]
  $divider_clock disconnect
  $divider_clock connect $net
  estimate_parasitics -placement
  set offset [expr {[mean_arrival [all_registers -clock reg_clk -edge_triggered -clock_pins]] - \
    [mean_arrival [all_registers -clock clk -edge_triggered -clock_pins]]}]
  utl::info FLW 952 [format "divider gate on %s: reg_clk registers %+.1f ps from the clk registers" [$net getName] $offset]
  if {abs($offset) < $best_offset} {
    set best $net
    set best_offset [expr {abs($offset)}]
  }
}
$divider_clock disconnect
$divider_clock connect $best

# buffers left without a load
while {$old_net ne "NULL"} {
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  set driver [$old_net getFirstOutput]
  if {$loads || $driver eq "NULL"} break
  set buffer [$driver getInst]
  set upstream [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $old_net
  set old_net $upstream
}
estimate_parasitics -placement
utl::info FLW 951 [format "divider gate moved from %s to %s: clk registers %.1f ps, reg_clk registers %.1f ps before, %.1f ps after" \
  $old_name [$best getName] $core_arrival $register_arrival \
  [mean_arrival [all_registers -clock reg_clk -edge_triggered -clock_pins]]]

# leaf balancing
# A leaf net whose registers' mean arrival at SS lies more than CLOCK_BALANCE_STEP ps before the 90th percentile of
# all leaves gets a clock buffer in front of its loads, in up to three rounds. The tree builder balances coarsely and
# left the branches around the macros about 40 ps after the rest.
proc leaf_sinks {net} {
  set sinks {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set master [[$load getInst] getMaster]
    if {[[$load getInst] getName] eq "u_clock_divider/u_clock_gate/u_cell"} continue
    if {[$master getName] in $::clock_gates} {
      set gated [[[$load getInst] findITerm GCLK] getNet]
      if {$gated eq "NULL"} continue
      foreach register [$gated getITerms] {
        if {[$register isInputSignal]} { lappend sinks $register }
      }
    } elseif {![string match {BUF*} [$master getName]] && ![string match {*INV*} [$master getName]]} {
      lappend sinks $load
    }
  }
  return $sinks
}
proc sink_mean {sinks} {
  set sum 0.0
  set count 0
  foreach sink $sinks {
    set pin [get_pins -quiet [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    if {$pin eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}
set ::clock_gates $clock_gates
set balance_buffer [$db findMaster [lindex $clock_buffers 2]]
set step $::env(CLOCK_BALANCE_STEP)
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set leaves {}
  set roots [list [[$block findBTerm clk] getNet]]
  foreach entry [clock_nets [lindex $roots 0]] {
    lassign $entry net leaf
    if {!$leaf || [$net getFirstOutput] eq "NULL"} continue
    set sinks [leaf_sinks $net]
    if {![llength $sinks]} continue
    set mean [sink_mean $sinks]
    if {$mean eq ""} continue
    lappend leaves [list $net $mean]
  }
  if {![llength $leaves]} { utl::error FLW 953 "no leaf of the clock tree to balance" }
  set means [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
  if {$round == 1} { set target [lindex $means [expr {int(0.9 * ([llength $means] - 1))}]] }
  set inserted 0
  foreach leaf $leaves {
    lassign $leaf net mean
    if {$target - $mean <= $step} continue
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lappend loads $load
      lassign [$load getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name "clkbuf_balance_$added"
    set buffer [odb::dbInst_create $block $balance_buffer $name]
    set balanced [odb::dbNet_create $block "clknet_balance_$added"]
    $balanced setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $balanced
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $balanced
    $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    incr added
    incr inserted
  }
  global_connect
  estimate_parasitics -placement
  utl::info FLW 954 [format "leaf balancing round %d: %d leaves, means %.1f to %.1f ps, target %.1f ps, %d buffers added" \
    $round [llength $leaves] [lindex $means 0] [lindex $means end] $target $inserted]
  if {!$inserted} break
}

# scan chains by clock net
source $::env(FLOW_SCRIPTS)/scan_restitch.tcl

# constraints with the built tree
# The port delays of the placement SDC are removed first, because a port keeps both when the new delay has a
# reference pin.
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
# scan_en changes only around scan shift, whose 10 ns period gives ample setup, so its setup check is dropped here
# as in floorplan.tcl.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# gate enables
# A net with ENABLE_TREE_LOADS clock gate enables or more gets a buffer tree built upwards from its loads, one buffer
# for each group of up to four at the group's centre, before the design rules are repaired. Split gates load their
# enable nets heavily, and design-rule repair alone chained buffers, so one merge-table enable reached its 60 copies
# 470 ps late.
set enable_buffer [$db findMaster BUFx6f_ASAP7_75t_L]
set enable_nets 0
set enable_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
  set loads {}
  set enables 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lappend loads $load
    if {[[$load getMTerm] getName] eq "ENA" && [[[$load getInst] getMaster] getName] in $clock_gates} { incr enables }
  }
  if {$enables < $::env(ENABLE_TREE_LOADS)} continue
  while {[llength $loads] > 4} {
    set level {}
    foreach group [load_groups $loads] {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign [$load getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set buffer [odb::dbInst_create $block $enable_buffer "enable_buffer_$enable_buffers"]
      set branch [odb::dbNet_create $block "enable_net_$enable_buffers"]
      foreach load $group {
        $load disconnect
        $load connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend level [$buffer findITerm A]
      incr enable_buffers
    }
    set loads $level
  }
  incr enable_nets
}
global_connect
detailed_placement
utl::info FLW 956 "$enable_nets gate enable nets built into trees with $enable_buffers buffers"
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement

# worst endpoints before repair
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# setup and hold repair at both corners
source $::env(TECH_DIR)/margins.tcl
set ::env(SETUP_SLACK_MARGIN) $setup_margin(cts)
# Setup repair is bounded, because past a few hundred moves it spends minutes a move on the total slack without
# improving the worst endpoint.
# The HB delay cells, which the platform bars, are freed for hold repair. HB4xp67 gives about three buffers' delay in
# one cell, and with buffers alone the hold buffers before global routing left an overflow that the router could not
# remove.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing_helper -max_iterations $::env(CTS_REPAIR_ITERATIONS)
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# trunk rule
# Clock nets that drive only buffers and inverters get double spacing at the default width. Double-width trunks left
# about 500 RECTONLY violations on M4 and M5 that the detailed router barely reduced.
create_ndr -name clock_trunk -spacing {*2}
set rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach root $roots {
  foreach entry [clock_nets $root] {
    lassign $entry net leaf
    if {$leaf} continue
    $net setNonDefaultRule $rule
    incr trunks
  }
}
utl::info FLW 944 "$trunks clock trunk nets get double spacing"

# timing after the tree and its repair
set report [open $::env(REPORTS_DIR)/4_cts_repair.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-5s setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
close $report
report_design_area
report_cell_usage
