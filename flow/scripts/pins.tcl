# Hooks run inside a procedure, so the procs below share these as globals.
global widths

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# the macro groups' extents
set reorder_top $core_y
set reorder_east $core_x
set tag_bottom $core_top
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {
      set reorder_top [expr {max($reorder_top, [$box yMax] / double($dbu))}]
      set reorder_east [expr {max($reorder_east, [$box xMax] / double($dbu))}]
    }
    fakeram_256x128 { set tag_bottom [expr {min($tag_bottom, [$box yMin] / double($dbu))}] }
  }
}

# edge stretches, each as edge, layers, low end, high end and port groups
set stretches [list \
  west {M4 M6} $reorder_top $core_top {lsu_req_* lsu_wdata_* lsu_done_*} \
  west {M4 M6} $core_y $reorder_top {rf_wr_*} \
  east {M4 M6} $tag_bottom $core_top {vc_req_* vc_wdata_* vc_done_* mem_req_* vc_fill_* vc_evict_* vc_inv_*} \
  east {M4 M6} $core_y $tag_bottom {mem_rsp_*} \
  north {M5 M7} [expr {$core_x + 8.0}] $reorder_east \
    {cfg_aw* cfg_w* cfg_b* cfg_ar* {cfg_rvalid cfg_rready cfg_rdata* cfg_rresp*} cfg_phase cfg_rst_n clk rst_n por_n \
      scan_en scan_in* scan_out*}]

# offset and pitch of each pin layer's tracks from the die origin
set tracks {M4 {0.012 0.048} M6 {0.016 0.064} M5 {0.012 0.048} M7 {0.016 0.064}}

# bit order within a group by channel, port and bit
set widths {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\[[0-9]+\]$} [$bterm getName] -> base]} { dict incr widths $base }
}
proc pin_key {name} {
  global widths
  set bit 0
  set base $name
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  set channel 0
  if {[string match mem_* $base] && [dict exists $widths $base] && [dict get $widths $base] >= 4} {
    set channel [expr {$bit / ([dict get $widths $base] / 4)}]
  }
  return [list $channel $base $bit]
}

set placed {}
set length 0.48
foreach {edge layers low high groups} $stretches {
  # the stretch's ports in order
  set names {}
  foreach patterns $groups {
    set group {}
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {[dict exists $placed $name]} continue
      dict set placed $name $edge
      lappend group [list {*}[pin_key $name] $name]
    }
    if {![llength $group]} { utl::error FLW 930 "no port matches $patterns" }
    lappend names {*}[lmap entry [lsort -integer -index 0 [lsort -dictionary -index 1 [lsort -integer -index 2 $group]]] { lindex $entry 3 }]
  }

  # free tracks of both layers along the stretch, keeping clear of its ends
  set free {}
  foreach layer $layers {
    lassign [dict get $tracks $layer] offset pitch
    for {set track [expr {int(ceil(($low + 0.2 - $offset) / $pitch))}]} {$offset + $track * $pitch <= $high - 0.2} {incr track} {
      lappend free [list [expr {$offset + $track * $pitch}] $layer]
    }
  }
  set free [lsort -real -index 0 $free]
  if {[llength $names] > [llength $free]} {
    utl::error FLW 932 "$edge edge: [llength $names] pins for [llength $free] tracks from $low to $high um"
  }
  # west and east edges fill from the north
  if {$edge ne "north"} { set free [lreverse $free] }

  set spacing [expr {double([llength $free]) / [llength $names]}]
  set index 0
  foreach name $names {
    lassign [lindex $free [expr {int(($index + 0.5) * $spacing)}]] along layer
    set thickness [expr {$layer in {M6 M7} ? 0.032 : 0.024}]
    switch $edge {
      west { set location [list [expr {$length / 2}] $along]; set size [list $length $thickness] }
      east { set location [list [expr {$die_right - $length / 2}] $along]; set size [list $length $thickness] }
      north { set location [list $along [expr {$die_top - $length / 2}]]; set size [list $thickness $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

foreach port [get_ports *] {
  if {![dict exists $placed [get_full_name $port]]} { utl::error FLW 931 "port [get_full_name $port] has no edge" }
}
