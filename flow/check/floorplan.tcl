read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc result {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc env_or_none {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return none
}
proc on_grid {value origin pitch} {
  set steps [expr {($value - $origin) / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set width [um [$core dx]]
set height [um [$core dy]]

# outline: a rectangle 1.5 times as tall as wide, within the rounding to rows and sites
set ratio [expr {$height / $width}]
result outline [expr {abs($ratio - 1.5) < 0.005}] [format "core %.3f x %.3f um, ratio %.4f" $width $height $ratio]

# utilisation of cells, taps and macros over the core
# The bound reaches about 8 points below the 53% target, because the clock tree, hold repair and most timing repair
# are still to come, and above 56% leaves them no room.
set placed 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set utilisation [expr {100.0 * $placed / ($width * $height)}]
result utilisation [expr {$utilisation >= 45.0 && $utilisation <= 56.0}] [format "%.1f%%, bound 45%% to 56%%" $utilisation]

# macros on the placement grid, inside the core, apart from each other
set reorder {}
set tags {}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend reorder $inst }
    fakeram_256x128 { lappend tags $inst }
    default { lappend bad "[$inst getName] is an unplanned macro" }
  }
  if {![on_grid [um [$box xMin]] $core_x 0.054] || ![on_grid [um [$box yMin]] $core_y 0.27]} {
    lappend bad "[$inst getName] is off the site grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] is outside the core"
  }
  if {![$inst isFixed]} {
    lappend bad "[$inst getName] is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
if {[llength $reorder] != 8 || [llength $tags] != 4} {
  lappend bad "[llength $reorder] reorder banks and [llength $tags] tag banks, not 8 and 4"
}
result macro-placement [expr {![llength $bad]}] [join $bad "; "]

# macro columns by west edge, and stacking within a column
proc columns {insts} {
  set found {}
  foreach inst $insts { dict lappend found [[$inst getBBox] xMin] $inst }
  return [lsort -integer -stride 2 -index 0 $found]
}
proc column_orients {insts} {
  return [lsort -unique [lmap inst $insts { $inst getOrient }]]
}
proc stacked {insts} {
  set boxes [lsort -integer -index 0 [lmap inst $insts { list [[$inst getBBox] yMin] [[$inst getBBox] yMax] }]]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]
    if {$gap < 0 || [um $gap] > 3.0} { return 0 }
  }
  return 1
}

# reorder banks in two south-west columns of four, the west column mirrored
set bad {}
set reorder_columns [columns $reorder]
if {[dict size $reorder_columns] != 2} {
  lappend bad "the reorder banks stand in [dict size $reorder_columns] columns, not 2"
} else {
  lassign [dict values $reorder_columns] west east
  if {[llength $west] != 4 || [llength $east] != 4} { lappend bad "the reorder columns do not hold four banks each" }
  if {[column_orients $west] ne "MY" || [column_orients $east] ne "R0"} {
    lappend bad "reorder orientations west [column_orients $west], east [column_orients $east], not MY and R0"
  }
  if {![stacked $west] || ![stacked $east]} { lappend bad "a reorder column is not stacked" }
  set strip [expr {[um [[[lindex $west 0] getBBox] xMin]] - $core_x}]
  set channel [um [expr {[[[lindex $east 0] getBBox] xMin] - [[[lindex $west 0] getBBox] xMax]}]]
  if {$strip < 10.0} { lappend bad [format "west strip and halo %.2f um, under 10 um" $strip] }
  if {$channel < 10.0} { lappend bad [format "reorder channel %.2f um, under 10 um" $channel] }
  foreach inst $reorder {
    set box [$inst getBBox]
    if {[um [$box xMax]] > $core_x + 0.45 * $width || [um [$box yMax]] > $core_y + 0.7 * $height} {
      lappend bad "[$inst getName] is outside the south-west region"
    }
  }
  if {[um [tcl::mathfunc::min {*}[lmap inst $reorder { [$inst getBBox] yMin }]]] != $core_y} {
    lappend bad "the reorder columns do not start at the core's south edge"
  }
}
result reorder-banks [expr {![llength $bad]}] [join $bad "; "]

# tag banks as two stacked pairs in the east at the north edge, the west bank of each mirrored
set bad {}
set tag_columns [columns $tags]
if {[dict size $tag_columns] != 2} {
  lappend bad "the tag banks stand in [dict size $tag_columns] columns, not 2"
} else {
  lassign [dict values $tag_columns] west east
  if {[llength $west] != 2 || [llength $east] != 2} { lappend bad "the tag pairs are not two stacked pairs" }
  if {[column_orients $west] ne "MY" || [column_orients $east] ne "R0"} {
    lappend bad "tag orientations west [column_orients $west], east [column_orients $east], not MY and R0"
  }
  if {![stacked $west] || ![stacked $east]} { lappend bad "a tag column is not stacked" }
  foreach upper [lsort -integer [lmap inst $west { [$inst getBBox] yMin }]] lower [lsort -integer [lmap inst $east { [$inst getBBox] yMin }]] {
    if {$upper != $lower} { lappend bad "the banks of a tag pair are not side by side" }
  }
  set channel [um [expr {[[[lindex $east 0] getBBox] xMin] - [[[lindex $west 0] getBBox] xMax]}]]
  set strip [expr {$core_x + $width - [um [[[lindex $east 0] getBBox] xMax]]}]
  if {$channel < 12.0} { lappend bad [format "tag channel %.2f um, under 12 um" $channel] }
  if {$strip < 10.0} { lappend bad [format "east strip and halo %.2f um, under 10 um" $strip] }
  set high [um [tcl::mathfunc::max {*}[lmap inst $tags { [$inst getBBox] yMax }]]]
  if {$core_y + $height - $high > 2.0 + 2.16} { lappend bad [format "the tag group stops %.2f um below the north edge" [expr {$core_y + $height - $high}]] }
  foreach inst $tags {
    if {[um [[$inst getBBox] xMin]] < $core_x + 0.5 * $width} { lappend bad "[$inst getName] is outside the east half" }
  }
  set reorder_east [um [tcl::mathfunc::max {*}[lmap inst $reorder { [$inst getBBox] xMax }]]]
  set centre_channel [expr {[um [tcl::mathfunc::min {*}[lmap inst $tags { [$inst getBBox] xMin }]]] - $reorder_east}]
  if {$centre_channel < 24.0} { lappend bad [format "centre %.2f um, under 20 um and the halos" $centre_channel] }
}
result tag-banks [expr {![llength $bad]}] [join $bad "; "]

# no cell within the 2 um macro halos
set bad {}
set halo [expr {round(2.0 * $dbu)}]
foreach inst $cells {
  if {![$inst isPlaced]} { lappend bad "[$inst getName] is not placed"; continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      lappend bad "[$inst getName] lies within 2 um of [$macro getName]"
    }
  }
  if {[llength $bad] > 10} break
}
result macro-halos [expr {![llength $bad]}] [join $bad "; "]

# soft blockages at the mouths of the three channels
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
result channel-blockages [expr {$soft == 3}] "$soft soft blockages, not 3"

# a tap in every row
set taps {}
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin] }
}
set bad {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1; break }
    }
  }
  if {!$found} { lappend bad [format "row %s (%.2f um long) has no tap" [$row getName] [um [$box dx]]] }
}
result row-taps [expr {![llength $bad]}] [join [lrange $bad 0 9] "; "]

# pin edge, layer and interface order
set plan {
  west {M4 M6} {lsu_req_* lsu_wdata_* lsu_done_* rf_wr_*}
  east {M4 M6} {vc_req_* vc_wdata_* vc_done_* mem_req_* vc_fill_* vc_evict_* vc_inv_* mem_rsp_*}
  north {M5 M7} {cfg_* clk rst_n por_n scan_*}
}
set edge_bad {}
set layer_bad {}
set order_bad {}
set supply_bad {}
set along {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} { lappend edge_bad "$name has no pin"; continue }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} { lappend supply_bad "$name has a pin on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  set expected ""
  foreach {edge layers groups} $plan {
    foreach pattern $groups {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
        set allowed $layers
        set group [lsearch -exact $groups $pattern]
      }
    }
  }
  if {$expected eq ""} { lappend edge_bad "$name belongs to no interface"; continue }
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} { lappend edge_bad "$name has more than one shape"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set edge ""
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  if {[$box yMax] == [$die yMax]} { set edge north }
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {$edge ne $expected} { lappend edge_bad "$name is on the $edge edge, not $expected" }
  if {$layer ni $allowed} { lappend layer_bad "$name is on $layer, not [join $allowed { or }]" }
  set position [expr {$expected eq "north" ? [$box xMin] : -[$box yMin]}]
  dict lappend along $expected [list $position $group $name]
}
dict for {edge entries} $along {
  set last -1
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry position group name
    if {$group < $last} { lappend order_bad "$name breaks the order of interfaces on the $edge edge"; break }
    set last $group
  }
}
result pin-edges [expr {![llength $edge_bad]}] [join [lrange $edge_bad 0 9] "; "]
result pin-layers [expr {![llength $layer_bad]}] [join [lrange $layer_bad 0 9] "; "]
result pin-order [expr {![llength $order_bad]}] [join $order_bad "; "]
foreach supply {VDD VSS} {
  if {[$block findBTerm $supply] eq "NULL"} { lappend supply_bad "no $supply block pin" }
}
result supply-pins [expr {![llength $supply_bad]}] \
  "[join [lrange $supply_bad 0 4] {; }] (VDD and VSS block pins on M9 expected)"

# routing layer settings and signal pins on M2 to M7
set bad {}
set settings [list [env_or_none MIN_ROUTING_LAYER] [env_or_none MAX_ROUTING_LAYER]]
if {$settings ne {M2 M7}} { lappend bad "MIN and MAX_ROUTING_LAYER are [join $settings { and }], not M2 and M7" }
set lowest [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
set highest [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} { lappend bad "[$bterm getName] is on [[$box getTechLayer] getName]" }
    }
  }
}
result routing-layers [expr {![llength $bad]}] [join [lrange $bad 0 9] "; "]

# scan flops and clock gates with SE on scan_en, through port and repair buffers
set scan_enable {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $scan_enable $net]} continue
  dict set scan_enable $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend pending [$output getNet] }
      }
    }
  }
}
set flop_bad {}
set gate_bad {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC_DFF)} $master]} { lappend flop_bad "[$inst getName] is a $master" }
  if {[regexp {^SDF} $master] && ![dict exists $scan_enable [[$inst findITerm SE] getNet]]} { lappend flop_bad "[$inst getName] has SE off scan_en" }
  if {[regexp {^ICG} $master] && ![dict exists $scan_enable [[$inst findITerm SE] getNet]]} { lappend gate_bad "[$inst getName] has SE off scan_en" }
}
result scan-flops [expr {![llength $flop_bad]}] [join [lrange $flop_bad 0 9] "; "]
result clock-gate-test-enable [expr {![llength $gate_bad]}] [join [lrange $gate_bad 0 9] "; "]

# scan chains traced from each scan_in to a scan_out
proc scan_next {net} {
  set found {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master] && $pin eq "SI"} { lappend found [list flop $inst] }
      if {[regexp {^DLL} $master] && $pin eq "D"} { lappend found [list latch $inst] }
      if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} { lappend pending [[$inst findITerm Y] getNet] }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
  }
  return $found
}
proc clock_domain {net} {
  global clock_domains
  set start $net
  if {[dict exists $clock_domains $start]} { return [dict get $clock_domains $start] }
  set domain clk
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[$driver getName] eq "u_clock_divider/u_clock_gate/u_cell"} { set domain reg_clk }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set domain "unknown ([$driver getName])"
      break
    }
  }
  dict set clock_domains $start $domain
  return $domain
}
set clock_domains {}

set chain_bad {}
set domain_bad {}
set sync_bad {}
set on_chain {}
set lengths {}
for {set k 0} {$k < 8} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL"} { lappend chain_bad "no scan_in\[$k\]"; continue }
  set net [$port getNet]
  set length 0
  set previous ""
  set lockup ""
  set end ""
  while 1 {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      set from [expr {$previous eq "" ? "scan_in\[$k\]" : [$previous getName]}]
      lappend chain_bad "chain $k: [llength $next] scan loads after $from"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} { set end $item; break }
    if {$kind eq "latch"} {
      if {$lockup ne ""} { lappend chain_bad "chain $k: two lockup latches in a row"; break }
      set lockup $item
      set net [[$item findITerm Q] getNet]
      continue
    }
    set name [$item getName]
    if {[dict exists $on_chain $name]} { lappend chain_bad "chain $k: $name is already on chain [dict get $on_chain $name]"; break }
    dict set on_chain $name $k
    incr length

    # a domain changes only through a lockup latch on the launching flop's clock
    set domain [clock_domain [[$item findITerm CLK] getNet]]
    if {$previous ne ""} {
      set launch_domain [clock_domain [[$previous findITerm CLK] getNet]]
      if {$lockup ne "" && [clock_domain [[$lockup findITerm CLK] getNet]] ne $launch_domain} {
        lappend domain_bad "chain $k: [$lockup getName] is not on the clock of [$previous getName]"
      }
      if {$lockup eq "" && $domain ne $launch_domain} {
        lappend domain_bad "chain $k: $launch_domain [$previous getName] feeds $domain $name without a lockup latch"
      }
    }
    if {[string match unknown* $domain]} { lappend domain_bad "chain $k: $name has an $domain clock" }

    # a synchroniser's first stage feeds its own second stage
    if {$previous ne "" && [regexp {^(.*)/stage1\$} [$previous getName] -> prefix] && ![string match "$prefix/stage2\$*" $name]} {
      lappend sync_bad "chain $k: [$previous getName] feeds $name"
    }
    set previous $item
    set lockup ""
    set net [[$item findITerm QN] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$k\]"} { lappend chain_bad "chain $k ends at $end, not scan_out\[$k\]" }
  if {$end ne "" && $previous ne "" && [regexp {/stage1\$} [$previous getName]]} {
    lappend sync_bad "chain $k ends on the synchroniser stage [$previous getName]"
  }
  if {$end ne "" && $lockup ne ""} { lappend chain_bad "chain $k ends on a lockup latch" }
  lappend lengths $length
}
result scan-chains [expr {![llength $chain_bad]}] [join [lrange $chain_bad 0 9] "; "]

# every scan flop on exactly one chain (a second visit is reported above)
set missing {}
foreach inst $cells {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} { lappend missing [$inst getName] }
}
result scan-chain-cover [expr {![llength $missing]}] "[llength $missing] scan flops on no chain: [join [lrange $missing 0 4] {, }]"

# lengths differ by at most one flop
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result scan-chain-balance [expr {$spread <= 1}] "lengths [join $lengths {, }] differ by $spread flops, more than 1"
puts "scan chain lengths: [join $lengths {, }]"
result scan-chain-domains [expr {![llength $domain_bad]}] [join [lrange $domain_bad 0 9] "; "]
result scan-chain-synchronisers [expr {![llength $sync_bad]}] [join [lrange $sync_bad 0 9] "; "]

if {$failures} {
  puts "FLOORPLAN CHECK FAIL $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
