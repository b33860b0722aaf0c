proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] vt-mix: $text"
  exit [expr {$ok ? 0 : 1}]
}

if {![info exists ::env(VT_MIX_DB)] || ![file isfile $::env(VT_MIX_DB)]} {
  verdict 0 "no database at '[expr {[info exists ::env(VT_MIX_DB)] ? $::env(VT_MIX_DB) : {}}]'"
}
read_db $::env(VT_MIX_DB)
set block [ord::get_db_block]
set limit 32.0

# Cells are counted as sign-off counts placed cells, so fill, decap, taps and macros are left out.
set counts [dict create LVT 0 SLVT 0 RVT 0 SRAM 0]
set total 0
set macros 0
set left_out 0
set fast_sequential {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    incr macros
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    incr left_out
    continue
  }
  if {![string match CORE* $type] || ![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> tag]} {
    lappend unknown "[$inst getName] ($name, $type)"
    continue
  }
  set flavour [dict get {L LVT SL SLVT R RVT SRAM SRAM} $tag]
  dict incr counts $flavour
  incr total

  # flops, latches, clock gates and ties stay LVT
  if {$flavour ne "LVT" && ([regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $name] || $type in {CORE_TIEHIGH CORE_TIELOW})} {
    lappend fast_sequential "[$inst getName] ($name)"
  }
}

set mix [join [lmap flavour {LVT SLVT RVT SRAM} {
  format "%s %d (%.2f%%)" $flavour [dict get $counts $flavour] [expr {$total ? 100.0 * [dict get $counts $flavour] / $total : 0}]
}] ", "]
puts "cells $total, macros $macros, fill, decap and taps left out $left_out"
puts "mix: $mix"
foreach item $unknown { puts "unknown cell: $item" }
foreach item $fast_sequential { puts "not LVT: $item" }

if {[llength $unknown]} {
  verdict 0 "[llength $unknown] instances of unknown flavour or class, first [lindex $unknown 0]"
}
if {$total == 0} {
  verdict 0 "no cells in $::env(VT_MIX_DB)"
}
set slvt [expr {100.0 * [dict get $counts SLVT] / $total}]
set within [expr {$slvt <= $limit}]
set figure [format "SLVT %.2f%% of %d cells, %s the limit of %.0f%%; %s" $slvt $total \
  [expr {$within ? "within" : "above"}] $limit $mix]
if {[llength $fast_sequential]} {
  verdict 0 "[llength $fast_sequential] flops, latches, clock gates or ties not LVT, first [lindex $fast_sequential 0]; $figure"
}
verdict $within $figure
