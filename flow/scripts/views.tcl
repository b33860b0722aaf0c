# Each session loads one corner, because with several corners loaded every timing view got the slow corner's
# clock-to-output.
set corner $::env(VIEW_CORNER)
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# timing view of the functional mode
if {$::env(VIEW) eq "lib"} {
  unset -nocomplain ::env(SCAN_EN_FREE)
  # Input drivers are left out, because write_timing_model counts the clock port's driver into every arc. Port delays
  # are left out too, because OpenSTA can fail once the register clock that they refer to is deleted below.
  foreach command {set_driving_cell set_input_delay set_output_delay} {
    rename $command ""
    proc $command {args} {}
  }
  source $::env(PROJECT_DIR)/constraints/func.sdc

  # reg_clk is deleted, because write_timing_model gives arcs only to clocks defined on ports and left the AXI4-Lite
  # ports without any. clk then reaches those registers through the same gate, and their arcs go to the rising edge of
  # clk, which is also that of reg_clk.
  delete_generated_clock [get_clocks reg_clk]
  write_timing_model -library_name vbe_$corner -cell_name vbe $::env(VIEWS_DIR)/vbe_$corner.lib
}

# abstract
if {$::env(VIEW) eq "lef"} {
  set block [ord::get_db_block]

  # The grid's M8 straps become supply pins beside the M9 ones, so that the chip's grid can meet the block on either
  # layer. Only this session's copy of the database changes.
  set m8 [[ord::get_db_tech] findLayer M8]
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set term [$block findBTerm $name]
    if {$net eq "NULL" || $term eq "NULL"} {
      error "no supply net or pin $name"
    }
    set pin [odb::dbBPin_create $term]
    set straps 0
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8 || [$box getWireShapeType] ne "STRIPE"} continue
        odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {$straps == 0} {
      error "$name has no M8 strap"
    }
    $pin setPlacementStatus FIRM
    puts "$name: $straps M8 straps added as pins"
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/vbe.lef

  # pin map with the edge, layer and centre of every pin
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set map [open $::env(VIEWS_DIR)/vbe_pins.csv w]
  puts $map "pin,direction,edge,layer,x_um,y_um"
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set edges {}
        if {[$box xMin] == [$die xMin]} { lappend edges west }
        if {[$box xMax] == [$die xMax]} { lappend edges east }
        if {[$box yMax] == [$die yMax]} { lappend edges north }
        if {[$box yMin] == [$die yMin]} { lappend edges south }
        if {![llength $edges]} { set edges {inside} }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        puts $map [format "%s,%s,%s,%s,%.3f,%.3f" [$term getName] [string tolower [$term getIoType]] \
          [join $edges /] [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  close $map
}

# constraints of each mode as the timer reads them on the final layout
if {$::env(VIEW) eq "sdc"} {
  unset -nocomplain ::env(SCAN_EN_FREE)
  source $::env(PROJECT_DIR)/constraints/$::env(VIEW_MODE).sdc
  write_sdc -no_timestamp $::env(VIEWS_DIR)/vbe_$::env(VIEW_MODE).sdc
}
exit
