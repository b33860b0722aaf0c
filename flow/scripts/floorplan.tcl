set_dont_use $::env(DONT_USE_CELLS)

# The flow leaves scan_en free so that shift paths get hold repair. Its setup check at the functional period is
# dropped, because scan_en changes only around scan shift, whose 10 ns period gives ample setup. The written SDC
# carries the exception to later stages, and a stage that reads constraints/func.sdc again must repeat it.
set_false_path -setup -from [get_ports scan_en]

source $::env(TECH_DIR)/margins.tcl
set ::env(SETUP_SLACK_MARGIN) $setup_margin(place)

# Data nets are bounded to 24 loads for every later repair, because the worst setup paths and slews lay on a
# store-check net of 68 loads behind one driver.
set_max_fanout 24 [current_design]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 910 "no master $name" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# netlist
set cell_area 0.0
set macro_area 0.0
set flops 0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set tied 0
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} { set tied 1 }
      }
      if {!$tied} { incr macro_inputs }
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* [$master getName]]} { incr flops }
}

# allowances for clock, hold and repair buffers
# Each driven macro input gets five hold buffers, because the macro pins need about 50 ps of hold at every corner.
source $::env(TECH_DIR)/clock_cells.tcl
set clock_area [expr {ceil($flops / 20.0) * [master_area [lindex $clock_buffers 2]]}]
set hold_area [expr {(5 * $macro_inputs + 0.3 * $flops) * [master_area $::env(HOLD_BUF_CELL)]}]
set repair_area [expr {0.08 * $cell_area}]

# outline
# The core is fixed at the size derived from the area measured at RTL freeze, 19,997 um2 at 53% utilisation, and the
# netlist's own estimate below is only reported against it.
set width 158.598
set height 237.870
set rows [expr {round($height / 0.27)}]
set taps [expr {$rows * (6 + ceil($width / 25.0))}]
set tap_area [master_area $::env(TAP_CELL_NAME)]
set area [expr {$cell_area + $clock_area + $hold_area + $repair_area + $macro_area + $taps * $tap_area}]

# width that the macro placement of macros.tcl needs, halos included
set regfile [$db findMaster fakeregfile_128x64]
set tagbank [$db findMaster fakeram_256x128]
set needed [expr {2 * 10.0 + 2 * [$regfile getWidth] / double($dbu) + 10.0 + 24.0 + 2 * [$tagbank getWidth] / double($dbu) + 12.0}]
if {$width < $needed} {
  utl::error FLW 911 [format "the core is %.2f um wide, but the macro plan needs %.2f um" $width $needed]
}

set margin 2.16
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
foreach {label value} [list \
    "logic cells" $cell_area "clock buffers" $clock_area "hold buffers" $hold_area "repair growth" $repair_area \
    "taps" [expr {$taps * $tap_area}] "macros" $macro_area "placed area A" $area] {
  puts $report [format "%-16s %10.1f um2" $label $value]
}
puts $report [format "%-16s %10d" "flops" $flops]
puts $report [format "%-16s %10d" "macro inputs" $macro_inputs]
puts $report [format "%-16s %10.3f x %.3f um" "core" $width $height]
puts $report [format "%-16s %10.1f %%" "utilisation" [expr {100.0 * $area / ($width * $height)}]]
close $report
utl::info FLW 912 [format "floorplan: A %.1f um2 (%.1f%% of the core), core %.3f x %.3f um, die %s" $area \
  [expr {100.0 * $area / ($width * $height)}] $width $height $::env(DIE_AREA)]
