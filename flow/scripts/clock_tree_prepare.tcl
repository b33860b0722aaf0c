# macro clock pins off their nets
# Each macro clock pin is taken off its net before the tree is built, and clock_tree_repair.tcl hangs it on the
# nearest leaf of the register tree afterwards. A tree of the macros' own misses the registers around them and
# multiplies the hold buffers on the macro inputs.
set ::macro_clock_pins {}
set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![llength [get_property $pin clocks]]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    # The net is recorded by its driver, because the tree builder splits and renames the clock nets.
    set net [$iterm getNet]
    set source [$net get1stBTerm]
    if {$source ne "NULL"} {
      set source [list port [$source getName]]
    } else {
      set driver [$net getFirstOutput]
      set source [list pin [[$driver getInst] getName] [[$driver getMTerm] getName]]
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $source]
    $iterm disconnect
  }
}
if {[llength $::macro_clock_pins] != 20} {
  utl::error FLW 940 "expected 20 macro clock pins (rclk and wclk of 8 reorder banks, clk of 4 tag banks),\
    found [llength $::macro_clock_pins]"
}
utl::info FLW 941 "[llength $::macro_clock_pins] macro clock pins taken off their nets for the tree"

# clock gates split by location
# Each synthesised gate is cloned until no copy drives more than CLOCK_GATE_MAX_FLOPS registers or spans more than
# CLOCK_GATE_MAX_SPAN um in width plus height, and each copy is placed at the centre of its registers. A gate with a
# tree of its own below it sees the clock 90 to 130 ps before its registers, and its enable loses that much.
# Without the span bound, copies of 16 registers spread over 60 by 57 um and had 174 ps of clock slew at TT.
proc split_by_location {loads count} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 && ($span_x + $span_y <= $::max_span || [llength $loads] == 1)} { return [list $loads] }
  set count [expr {max($count, 2)}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list $load [lindex [$load getAvgXY] $axis]]
  }
  set sorted {}
  foreach entry [lsort -real -index 1 $keyed] { lappend sorted [lindex $entry 0] }
  set first_count [expr {($count + 1) / 2}]
  set cut [expr {int(round([llength $sorted] * double($first_count) / $count))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_by_location [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

source $::env(TECH_DIR)/clock_cells.tcl
set limit $::env(CLOCK_GATE_MAX_FLOPS)
set ::max_span [expr {$::env(CLOCK_GATE_MAX_SPAN) * [$block getDbUnitsPerMicron]}]
set divider_gate u_clock_divider/u_clock_gate/u_cell
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_gates && [$inst getName] ne $divider_gate} { lappend gates $inst }
}
set clones 0
set sizes {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set groups [split_by_location $loads [expr {([llength $loads] + $limit - 1) / $limit}]]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      set net $gated_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    # gate drive by load
    set master [expr {[llength $group] <= 6 ? "ICGx2_ASAP7_75t_L" : \
      ([llength $group] <= 12 ? "ICGx3_ASAP7_75t_L" : "ICGx5_ASAP7_75t_L")}]
    $copy swapMaster [$db findMaster $master]
    dict incr sizes $master
    incr index
  }
}
global_connect
utl::info FLW 947 "[llength $gates] clock gates, $clones copies added, at most $limit registers a gate: $sizes"

# Only clk and the divider's gated clock get a tree, so that each gate copy drives its registers directly.
set divider_net [[[$block findInst $divider_gate] findITerm GCLK] getNet]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {clk [$divider_net getName]}"
utl::info FLW 948 "trees only on clk and [$divider_net getName]"
