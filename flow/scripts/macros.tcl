# Hooks run inside a procedure, so the procs below share these as globals.
global site step core_x core_y

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros lie on the site grid in x and on multiples of 2.16 um in y, where rows (0.27 um) and M4 tracks (0.048 um)
# meet, so that their M4 pins stay on track in either orientation.
set site 0.054
set step 2.16

# strips and channels between the core edge or macro edges, halos included
set halo 2.0
set strip 8.0
set reorder_channel 10.0
set tag_channel 12.0
proc site_above {x} {
  global site core_x
  return [expr {$core_x + ceil(($x - $core_x) / $site - 1e-6) * $site}]
}
proc site_below {x} {
  global site core_x
  return [expr {$core_x + floor(($x - $core_x) / $site + 1e-6) * $site}]
}
proc step_below {y} {
  global step core_y
  return [expr {$core_y + floor(($y - $core_y) / $step + 1e-6) * $step}]
}
proc size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# macros by master, in name order
set reorder {}
set tags {}
set named {}
foreach inst [$block getInsts] { lappend named [list [$inst getName] $inst] }
foreach pair [lsort -dictionary -index 0 $named] {
  set inst [lindex $pair 1]
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend reorder $inst }
    fakeram_256x128 { lappend tags $inst }
  }
}
if {[llength $reorder] != 8 || [llength $tags] != 4} {
  utl::error FLW 920 "expected 8 reorder banks and 4 tag banks, found [llength $reorder] and [llength $tags]"
}

# reorder banks 0 to 3 in the west column, mirrored, 4 to 7 in the east column, each from the south
lassign [size [lindex $reorder 0]] bank_width bank_height
set bank_pitch [expr {ceil(($bank_height + 0.3) / $step) * $step}]
set west_column [site_above [expr {$core_x + $strip + $halo}]]
set east_column [site_above [expr {$west_column + $bank_width + $reorder_channel}]]
for {set i 0} {$i < 4} {incr i} {
  set y [expr {$core_y + $i * $bank_pitch}]
  place [lindex $reorder $i] $west_column $y MY
  place [lindex $reorder [expr {$i + 4}]] $east_column $y R0
}
set reorder_top [expr {$core_y + 3 * $bank_pitch + $bank_height}]

# tag banks 0 and 1 as the north pair, 2 and 3 as the south pair, the west bank of each mirrored
lassign [size [lindex $tags 0]] tag_width tag_height
set tag_pitch [expr {ceil(($tag_height + 0.3) / $step) * $step}]
set tag_east_bank [site_below [expr {$core_right - $strip - $halo - $tag_width}]]
set tag_west_bank [site_below [expr {$tag_east_bank - $tag_channel - $tag_width}]]
set north_pair [step_below [expr {$core_top - $halo - $tag_height}]]
set south_pair [expr {$north_pair - $tag_pitch}]
place [lindex $tags 0] $tag_west_bank $north_pair MY
place [lindex $tags 1] $tag_east_bank $north_pair R0
place [lindex $tags 2] $tag_west_bank $south_pair MY
place [lindex $tags 3] $tag_east_bank $south_pair R0

# room in the centre for the address generator and merge table
set centre [expr {$tag_west_bank - $east_column - $bank_width - 2 * $halo}]
if {$centre < 20.0} {
  utl::error FLW 921 [format "the centre between the macro groups is %.1f um wide, under 20 um" $centre]
}
if {$south_pair - $halo < $core_y + 20.0} {
  utl::error FLW 922 "the south-east region under the tag group is under 20 um tall"
}

# soft blockages at the channels' mouths, between the halos, from 4.32 um inside to 2.16 um beyond the end
proc mouth {x_low x_high y_low y_high} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]]
  $blockage setSoft
}
mouth [expr {$west_column + $bank_width + $halo}] [expr {$east_column - $halo}] \
  [expr {$reorder_top - 4.32}] [expr {$reorder_top + 2.16}]
mouth [expr {$tag_west_bank + $tag_width + $halo}] [expr {$tag_east_bank - $halo}] \
  [expr {$south_pair - 2.16}] [expr {$south_pair + 4.32}]
mouth [expr {$tag_west_bank + $tag_width + $halo}] [expr {$tag_east_bank - $halo}] \
  [expr {$north_pair + $tag_height - 4.32}] [expr {$north_pair + $tag_height}]
