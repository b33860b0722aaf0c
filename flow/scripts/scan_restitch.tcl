set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# next chain element that a net feeds through buffers
proc restitch_next {net k} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [$inst getName] eq "scan_lockup_$k"} {
        lappend found [list lockup $inst]
      } elseif {$pin eq "A" && [$inst getName] eq "scan_out_buffer_$k"} {
        lappend found [list end $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} { utl::error FLW 960 "chain $k: [$net getName] feeds [llength $found] chain elements" }
  return [lindex $found 0]
}

# removal of buffers left driving nothing
proc restitch_sweep {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

proc restitch_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# 2-opt over stretches of up to 60 flops, adding no change of clock net
# No reversed stretch holds a synchroniser stage, because each pair must keep its order.
proc restitch_untangle {order} {
  set xs {}
  set ys {}
  set clocks {}
  set pinned {}
  foreach inst $order {
    lassign [restitch_centre $inst] x y
    lappend xs $x
    lappend ys $y
    lappend clocks [[$inst findITerm CLK] getNet]
    lappend pinned [regexp {/stage[12]\$} [$inst getName]]
  }
  set last [expr {[llength $order] - 2}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      if {[lindex $pinned $i]} continue
      set a [expr {$i - 1}]
      set end [expr {min($last, $i + 60)}]
      for {set j [expr {$i + 1}]} {$j <= $end} {incr j} {
        if {[lindex $pinned $j]} break
        set d [expr {$j + 1}]
        set before [expr {abs([lindex $xs $a] - [lindex $xs $i]) + abs([lindex $ys $a] - [lindex $ys $i]) \
          + abs([lindex $xs $j] - [lindex $xs $d]) + abs([lindex $ys $j] - [lindex $ys $d])}]
        set after [expr {abs([lindex $xs $a] - [lindex $xs $j]) + abs([lindex $ys $a] - [lindex $ys $j]) \
          + abs([lindex $xs $i] - [lindex $xs $d]) + abs([lindex $ys $i] - [lindex $ys $d])}]
        if {$after >= $before} continue
        set changes_before [expr {([lindex $clocks $a] ne [lindex $clocks $i]) + ([lindex $clocks $j] ne [lindex $clocks $d])}]
        set changes_after [expr {([lindex $clocks $a] ne [lindex $clocks $j]) + ([lindex $clocks $i] ne [lindex $clocks $d])}]
        if {$changes_after > $changes_before} continue
        foreach list {order xs ys clocks pinned} {
          set $list [lreplace [set $list] $i $j {*}[lreverse [lrange [set $list] $i $j]]]
        }
        set improved 1
      }
    }
    if {!$improved} break
  }
  return $order
}

# domains from the stitcher's list, which the chain order does not change
set domain {}
set file [open $::env(REPORTS_DIR)/scan_chains.txt]
foreach line [split [read $file] \n] {
  set fields [split [string trim $line] " "]
  if {[lindex $fields 0] in {clk reg_clk}} { dict set domain [lindex $fields 1] [lindex $fields 0] }
}
close $file

# reorder by clock net
# Each chain is reordered to take the flops of one clock net together, because a scan input fed from another clock
# net needed hold buffers in seven cases of ten, against one in a hundred on the same net. A chain keeps its flops,
# its lockup latch and the flop that feeds the latch.
set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
set transitions_before 0
set transitions_after 0
set wire_before 0
set wire_after 0
for {set k 0} {$k < $chains} {incr k} {
  set start [[[$block findInst scan_in_buffer_$k] findITerm Y] getNet]
  set sections [list {}]
  set lockup ""
  set net $start
  while 1 {
    lassign [restitch_next $net $k] kind inst
    if {$kind eq "end"} break
    if {$kind eq "lockup"} {
      set lockup $inst
      lappend sections {}
      set net [[$inst findITerm Q] getNet]
      continue
    }
    lset sections end [concat [lindex $sections end] [list $inst]]
    set net [[$inst findITerm QN] getNet]
  }
  set out_buffer [$block findInst scan_out_buffer_$k]

  set flops [llength [concat {*}$sections]]
  puts $report "chain $k scan_in\[$k\] scan_out\[$k\] $flops"
  set net $start
  foreach section $sections index [lsearch -all $sections *] {
    # units of one flop or a synchroniser's two stages
    set units {}
    for {set i 0} {$i < [llength $section]} {incr i} {
      set inst [lindex $section $i]
      if {[regexp {/stage1\$} [$inst getName]]} {
        lappend units [list $inst [lindex $section [incr i]]]
      } else {
        lappend units [list $inst]
      }
    }
    set fixed {}
    if {$lockup ne "" && $index == 0} { set units [lassign [lreverse $units] fixed]; set units [lreverse $units] }

    # clock nets from the nearest centre on, and within a clock net the nearest flop next
    set groups {}
    foreach unit $units {
      dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set centres {}
    dict for {clock members} $groups {
      set points [lmap unit $members { restitch_centre [lindex $unit 0] }]
      dict set centres $clock [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
    }
    # The last part of a chain is toured from the output buffer and then reversed, so that the chain ends beside it.
    # A last flop far from the buffer put scan_out on the critical path.
    set last_part [expr {$index == [llength $sections] - 1}]
    set tour {}
    set here [restitch_centre [expr {$last_part ? $out_buffer : [lindex $units 0 0]}]]
    while {[dict size $groups]} {
      set best ""
      set best_distance inf
      dict for {clock centre} $centres {
        set distance [expr {abs([lindex $centre 0] - [lindex $here 0]) + abs([lindex $centre 1] - [lindex $here 1])}]
        if {$distance < $best_distance} { set best $clock; set best_distance $distance }
      }
      set left [dict get $groups $best]
      dict unset groups $best
      dict unset centres $best
      while {[llength $left]} {
        set best 0
        set best_distance inf
        foreach unit $left position [lsearch -all $left *] {
          lassign [restitch_centre [lindex $unit 0]] x y
          set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
          if {$distance < $best_distance} { set best $position; set best_distance $distance }
        }
        set unit [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend tour $unit
        set here [restitch_centre [lindex $unit [expr {$last_part ? 0 : "end"}]]]
      }
    }
    if {$last_part} { set tour [lreverse $tour] }
    set order [concat {*}$tour $fixed]
    set order [restitch_untangle $order]

    # figures of the old and the new order
    foreach list [list $section $order] name {before after} {
      for {set i 1} {$i < [llength $list]} {incr i} {
        set a [lindex $list [expr {$i - 1}]]
        set b [lindex $list $i]
        if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} { incr transitions_$name }
        lassign [restitch_centre $a] ax ay
        lassign [restitch_centre $b] bx by
        set wire_$name [expr {[set wire_$name] + abs($ax - $bx) + abs($ay - $by)}]
      }
    }

    # stitch in the new order
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
      lassign [restitch_centre $inst] x y
      puts $report [format "  %s %s %.2f %.2f" [dict get $domain [$inst getName]] [$inst getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {$lockup ne "" && $index == 0} {
      set data [$lockup findITerm D]
      $data disconnect
      $data connect $net
      set net [[$lockup findITerm Q] getNet]
      puts $report "  lockup [$lockup getName]"
    }
  }
  set last [lindex $order end]
  if {[regexp {/stage1\$} [$last getName]]} { utl::error FLW 961 "chain $k ends on the synchroniser stage [$last getName]" }
  set output [$out_buffer findITerm A]
  $output disconnect
  $output connect $net
}
close $report
set swept [restitch_sweep $block]
utl::info FLW 962 [format "scan chains reordered by clock net: %d changes of clock net before, %d after, %.0f um of chain wire before, %.0f after, %d buffers left idle removed" \
  $transitions_before $transitions_after [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}] $swept]
