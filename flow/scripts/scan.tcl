set block [ord::get_db_block]
set db [ord::get_db]

set twins {}
set file [open $::env(TECH_DIR)/scan_map.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} { dict set twins {*}$line }
}
close $file

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { utl::error FLW 901 "scan_en drives nothing" }

set report [open $::env(REPORTS_DIR)/scan_swap.txt w]

# flops
# Each flop is swapped for its scan twin in the database, because the flow's scan_replace fails on this kit. SI is
# tied to the flop's own QN until the chains are stitched, so that no tie cell or high-fanout net distorts placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  puts $report "flop $name $master [dict get $twins $master]"
  incr swapped
}

# Clock gates whose enable synthesis reduced to a constant 1 are removed and their registers moved to the gate's
# clock, because OpenSTA passes no edge through such a gate.
set ungated 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach inst $gates {
  set enable [[$inst findITerm ENA] getNet]
  set tie ""
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} { set tie [$iterm getInst] }
  }
  if {$tie eq ""} continue
  set clock [[$inst findITerm CLK] getNet]
  set gated_clock [[$inst findITerm GCLK] getNet]
  puts $report "ungated [$inst getName] [llength [$gated_clock getITerms]]"
  odb::dbInst_destroy $inst
  foreach iterm [$gated_clock getITerms] {
    $iterm disconnect
    $iterm connect $clock
  }
  odb::dbNet_destroy $gated_clock
  if {[llength [$enable getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $enable
  }
  incr ungated
}

# clock gate test enables
set gated 0
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  puts $report "gate [$inst getName] [[$inst getMaster] getName]"
  incr gated
}
close $report

# no flop is left without its twin
foreach cell [all_registers -edge_triggered -cells] {
  set master [get_property $cell ref_name]
  if {![[$db findMaster $master] isBlock] && ![string match SDF* $master]} {
    utl::error FLW 902 "[get_full_name $cell] ($master) has no scan twin"
  }
}
utl::info FLW 903 "scan: $swapped flops swapped, $gated clock gates moved to scan_en, $ungated always-enabled gates removed"

# the synthesised netlist with its scan flops
write_verilog $::env(RESULTS_DIR)/1_synth.v
