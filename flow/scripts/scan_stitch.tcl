set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# The divider's gate makes reg_clk. In shift it passes clk, but its flops are clocked after the clk flops, so a chain
# crosses from one domain to the other only through a lockup latch.
set divider_gate u_clock_divider/u_clock_gate/u_cell

proc scan_clock_path {net} {
  set path {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend path [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 910 "clock of [$net getName] comes from [$inst getName] ($master)"
    }
  }
  return $path
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order in horizontal stripes
# The stripe height sqrt(3 / density) gives the shortest expected path for evenly spread flops.
proc scan_serpentine {flops from} {
  if {[llength $flops] < 2} { return [lmap flop $flops { lindex $flop 0 }] }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set west [tcl::mathfunc::min {*}$xs]
  set south [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $west, 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $south, 1)}]
  set stripe [expr {max(270.0, sqrt(3.0 * $width * $height / [llength $flops]))}]
  set keyed {}
  foreach flop $flops {
    lassign $flop name x y
    set band [expr {int(($y - $south) / $stripe)}]
    if {$from eq "north"} { set band [expr {-$band}] }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $name]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $entry 2 }]
}

# 2-opt over stretches of up to 60 flops, keeping both ends
proc scan_untangle {names location} {
  set xs [lmap name $names { lindex [dict get $location $name] 0 }]
  set ys [lmap name $names { lindex [dict get $location $name] 1 }]
  set last [expr {[llength $names] - 2}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      set ax [lindex $xs [expr {$i - 1}]]
      set ay [lindex $ys [expr {$i - 1}]]
      set bx [lindex $xs $i]
      set by [lindex $ys $i]
      set before [expr {abs($ax - $bx) + abs($ay - $by)}]
      set end [expr {min($last, $i + 60)}]
      for {set j [expr {$i + 1}]} {$j <= $end} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs [expr {$j + 1}]]
        set dy [lindex $ys [expr {$j + 1}]]
        if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy) < $before + abs($cx - $dx) + abs($cy - $dy)} {
          set names [lreplace $names $i $j {*}[lreverse [lrange $names $i $j]]]
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set bx [lindex $xs $i]
          set by [lindex $ys $i]
          set before [expr {abs($ax - $bx) + abs($ay - $by)}]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $names
}

# scan flops, domains and synchronisers
# This runs as POST_GLOBAL_PLACE_TCL, because the placement without ports is skipped when every pin is placed, and so
# no earlier step has cell locations.
set flops {}
set domain {}
set location {}
set clock_domain {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  lappend flops $name
  dict set location $name [scan_centre $inst]
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_domain $clock]} {
    dict set clock_domain $clock [expr {$divider_gate in [scan_clock_path $clock] ? "reg_clk" : "clk"}]
  }
  dict set domain $name [dict get $clock_domain $clock]
}
set count [llength $flops]
if {$count < $chains} { utl::error FLW 911 "only $count scan flops" }

# Nothing but a synchroniser's second stage may read its first stage, so each first stage is followed in its chain
# by its own second stage and never ends a chain.
set second_stage {}
set base {}
foreach name $flops { dict set base [regsub {\$.*$} $name ""] $name }
foreach name $flops {
  if {[regexp {^(.*)/stage1\$} $name -> prefix]} {
    if {![dict exists $base $prefix/stage2]} { utl::error FLW 912 "$name has no second stage" }
    dict set second_stage $name [dict get $base $prefix/stage2]
  }
}
set followers [dict values $second_stage]

# equal chain lengths, the first chains one longer where the count does not divide
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  lappend lengths [expr {$count / $chains + ($k < $count % $chains ? 1 : 0)}]
}

# bands of equal count from west to east
# The register domain sits by the scan pins and goes whole to the chain whose band holds its centre, which takes
# correspondingly fewer clk flops.
set register_flops [lmap name $flops { expr {[dict get $domain $name] eq "reg_clk" ? $name : [continue]} }]
set core_flops [lmap name $flops { expr {[dict get $domain $name] eq "clk" ? $name : [continue]} }]
set by_x [lsort -integer -index 1 [lmap name $flops { list $name [lindex [dict get $location $name] 0] }]]
set register_chain -1
if {[llength $register_flops]} {
  if {[llength $register_flops] > [lindex $lengths end]} { utl::error FLW 920 "[llength $register_flops] reg_clk flops do not fit one chain" }
  set centre [expr {[tcl::mathop::+ {*}[lmap name $register_flops { lindex [dict get $location $name] 0 }]] / [llength $register_flops]}]
  set first 0
  for {set k 0} {$k < $chains} {incr k} {
    set last [expr {$first + [lindex $lengths $k] - 1}]
    if {$register_chain < 0 && ($centre <= [lindex $by_x $last 1] || $k == $chains - 1)} { set register_chain $k }
    set first [expr {$last + 1}]
  }
}

# clk flops into bands by x, each second stage with its first
set units [lsort -integer -index 1 [lmap name $core_flops {
  if {$name in $followers} continue
  list $name [lindex [dict get $location $name] 0]
}]]
set members {}
set position 0
for {set k 0} {$k < $chains} {incr k} {
  set target [expr {[lindex $lengths $k] - ($k == $register_chain ? [llength $register_flops] : 0)}]
  set taken {}
  set size 0
  while {$size < $target && $position < [llength $units]} {
    set name [lindex $units $position 0]
    if {[dict exists $second_stage $name] && $size + 2 > $target && $k < $chains - 1} {
      # a pair that does not fit moves on to the next band in place of the single flop after it
      set units [lreplace $units $position [expr {$position + 1}] [lindex $units [expr {$position + 1}]] [lindex $units $position]]
      continue
    }
    lappend taken $name
    incr size [expr {[dict exists $second_stage $name] ? 2 : 1}]
    incr position
  }
  dict set members $k $taken
}
if {$position != [llength $units]} { utl::error FLW 913 "[expr {[llength $units] - $position}] flops left over by the bands" }

# order within each band
# The register domain comes first, then the chain runs down the west half of the band and back up the east half, so
# that both ends lie at the north edge by the scan pins.
set order {}
for {set k 0} {$k < $chains} {incr k} {
  set band [lmap name [dict get $members $k] { list $name {*}[dict get $location $name] }]
  set sorted [lsort -integer -index 1 $band]
  set half [expr {[llength $sorted] / 2}]
  set sequence [scan_untangle [concat [scan_serpentine [lrange $sorted 0 [expr {$half - 1}]] north] \
    [lreverse [scan_serpentine [lrange $sorted $half end] north]]] $location]
  if {$k == $register_chain} {
    set register [scan_untangle [scan_serpentine [lmap name $register_flops {
      if {$name in $followers} continue
      list $name {*}[dict get $location $name]
    }] north] $location]
    set sequence [concat $register [list lockup] $sequence]
  }
  set chain {}
  foreach name $sequence {
    lappend chain $name
    if {[dict exists $second_stage $name]} { lappend chain [dict get $second_stage $name] }
  }
  dict set order $k $chain
}

# every scan flop and clock gate on scan_en, behind its port buffer
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $enable_nets $net]} continue
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set scan_enable [lindex [dict keys $enable_nets] [expr {[dict size $enable_nets] > 1}]]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  if {![dict exists $enable_nets [$pin getNet]]} {
    $pin disconnect
    $pin connect $scan_enable
    incr moved
  }
}

# port buffers in the top row under their pins
# Port buffering has already run, so the scan ports get their buffers here.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
if {$buffer_master eq "NULL" || $latch_master eq "NULL"} { utl::error FLW 914 "BUFx2 or DLLx1 of the L flavour is missing" }

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set total_wire 0
set lockups 0
for {set k 0} {$k < $chains} {incr k} {
  set port_in [$block findBTerm "scan_in\[$k\]"]
  set port_out [$block findBTerm "scan_out\[$k\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} { utl::error FLW 915 "scan_in\[$k\] or scan_out\[$k\] is missing" }

  # input buffer
  set pin_box [[lindex [$port_in getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
  $buffer setLocation [$pin_box xMin] [expr {[$core yMax] - $row_height}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port_in getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$k"]
  [$buffer findITerm Y] connect $net
  set from [list [$pin_box xMin] [$pin_box yMin]]

  set wire 0
  set previous ""
  set flop_count 0
  puts $report "chain $k scan_in\[$k\] scan_out\[$k\] [llength [lsearch -all -not -exact [dict get $order $k] lockup]]"
  foreach name [dict get $order $k] {
    if {$name eq "lockup"} {
      # negative-level latch on the launching flop's clock, holding the last reg_clk flop's data until clk falls
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$k"]
      set launch [$block findInst $previous]
      lassign [$launch getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_out_$k"]
      [$latch findITerm Q] connect $net
      puts $report "  lockup scan_lockup_$k"
      incr lockups
      continue
    }
    set inst [$block findInst $name]
    lassign [dict get $location $name] x y
    set wire [expr {$wire + abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
    set from [list $x $y]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${k}_$flop_count"]
      [$inst findITerm QN] connect $net
    }
    puts $report [format "  %s %s %.2f %.2f" [dict get $domain $name] $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set previous $name
    incr flop_count
  }

  # the RTL ties scan_out low until stitching
  set port_net [$port_out getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} { utl::error FLW 916 "scan_out\[$k\] is driven by [$tie getName]" }
    odb::dbInst_destroy $tie
  }
  set pin_box [[lindex [$port_out getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  $buffer setLocation [$pin_box xMin] [expr {[$core yMax] - $row_height}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set wire [expr {$wire + abs([$pin_box xMin] - [lindex $from 0]) + abs([$pin_box yMin] - [lindex $from 1])}]
  set total_wire [expr {$total_wire + $wire}]
  set last [lindex [dict get $order $k] end]
  if {[string match *stage1* $last]} { utl::error FLW 917 "chain $k ends on the synchroniser stage $last" }
  utl::info FLW 918 [format "scan chain %d: %d flops, %.0f um between pins, %s" $k $flop_count [expr {$wire / double($dbu)}] \
    [expr {$k == $register_chain ? "reg_clk then clk through scan_lockup_$k" : "clk"}]]
}
close $report
utl::info FLW 919 [format "scan: %d flops in %d chains, %d lockup latches, %d enables moved to scan_en, %.0f um of chain wire" \
  $count $chains $lockups $moved [expr {$total_wire / double($dbu)}]]
