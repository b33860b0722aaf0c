proc fail {text} {
  puts "FAIL view-timing: $text"
  exit 1
}

# arcs of one Liberty view related to clk, as {pin {type {rise|fall {index values}}}}
proc liberty_arcs {file} {
  if {[catch {open $file} channel]} {
    fail "cannot read the Liberty view $file"
  }
  set arcs {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {[regexp {^pin\("(.+)"\) \{$} $line -> pin]} continue
    if {[regexp {^timing\(\) \{$} $line]} {
      set related ""
      set type ""
      continue
    }
    if {[regexp {^related_pin : "(.+)";$} $line -> related]} continue
    if {[regexp {^timing_type : (\S+);$} $line -> type]} continue
    if {[regexp {^(\w+)\(.*\) \{$} $line -> table]} {
      set index {}
      continue
    }
    if {[regexp {^index_1\("(.*)"\);$} $line -> values]} {
      set index [split [string map {" " ""} $values] ,]
      continue
    }
    if {[regexp {^values\("(.*)"\);$} $line -> values]} {
      if {$related ne "clk" || $table ni {rise_constraint fall_constraint cell_rise cell_fall}} continue
      set edge [expr {$table in {rise_constraint cell_rise} ? "rise" : "fall"}]
      dict set arcs $pin $type $edge [list $index [split [string map {" " ""} $values] ,]]
    }
  }
  close $channel
  return $arcs
}

# value of a scalar arc, or of a load table at the given load, linear between and beyond its points
proc arc_value {arc load} {
  lassign $arc index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# verdict over the tables, when run in plain tclsh
if {[info commands read_db] eq ""} {
  lassign $argv tolerance
  set tables [lrange $argv 1 end]
  if {![string is double -strict $tolerance] || [llength $tables] == 0} {
    fail "usage: tclsh view_timing.tcl TOLERANCE_PS TABLE..."
  }
  set groups {}
  set rows 0
  set over [dict create outputs 0 inputs 0]
  set worst ""
  foreach table $tables {
    if {[catch {open $table} channel]} {
      fail "no table $table"
    }
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines 0] ne "corner interface port arc edge liberty database difference derated signed_off"} {
      fail "$table does not start with the table's header"
    }
    if {[llength $lines] < 2} {
      fail "$table has no rows"
    }
    foreach line [lrange $lines 1 end] {
      if {[llength $line] != 10 || ![string is double -strict [lindex $line 7]]} {
        fail "unparsed line in $table: $line"
      }
      lassign $line corner interface port arc edge modelled timed difference derated signed
      incr rows
      if {abs($difference) > $tolerance} {
        dict incr over [expr {$arc eq "rising_edge" ? "outputs" : "inputs"}]
      }
      set key [list $corner $interface $arc]
      if {![dict exists $groups $key] || abs($difference) > abs([lindex [dict get $groups $key] 0])} {
        dict set groups $key [list $difference $port $edge]
      }
      if {$worst eq "" || abs($difference) > abs([lindex $worst 7])} {
        set worst $line
      }
    }
  }
  dict for {key largest} $groups {
    puts [format "%-8s %-20s %-13s largest %+7.1f ps at %s (%s)" {*}$key {*}$largest]
  }
  lassign $worst corner interface port arc edge
  set figure [format "%d arcs in %d corners, %d clock-to-output and %d setup or hold arcs over %s ps, largest %+.1f ps\
 (%s %s %s %s)" $rows [llength $tables] [dict get $over outputs] [dict get $over inputs] $tolerance [lindex $worst 7] \
    $corner $port $arc $edge]
  if {[dict get $over outputs] + [dict get $over inputs]} {
    fail $figure
  }
  puts "PASS view-timing: $figure"
  exit 0
}

# final database at one corner, with its parasitics and the mode's constraints
foreach name {FINAL_DB FINAL_SPEF VIEW_SDC VIEW_LIBERTY VIEW_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {FINAL_DB FINAL_SPEF VIEW_SDC VIEW_LIBERTY} {
  if {![file isfile $::env($name)]} {
    fail "no file for $name at $::env($name)"
  }
}
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  fail "one corner a session, not '$view_corner'"
}
set arcs [liberty_arcs $::env(VIEW_LIBERTY)]
if {![dict size $arcs]} {
  fail "$::env(VIEW_LIBERTY) has no arc related to clk"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)

# The constraints' derates and port drivers are held back while they are read, because the views are written without
# either. The database is timed as the model is, then with the derates, and then with the drivers as sign-off times it.
set held [dict create derates {} drivers {}]
rename set_timing_derate held_set_timing_derate
rename set_driving_cell held_set_driving_cell
proc set_timing_derate {args} {
  dict lappend ::held derates [list held_set_timing_derate {*}$args]
}
proc set_driving_cell {args} {
  dict lappend ::held drivers [list held_set_driving_cell {*}$args]
}
source $::env(VIEW_SDC)

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# arrival of the rising clk at its own pin, after a full search
proc clock_pin_arrival {side} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin [get_ports clk]] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
      set arrival [ps [$path arrival]]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    fail "no rising clk at the clk pin ($side)"
  }
  return $arrival
}

# setup (max) or hold (min) arc of an input, worst over the registers it reaches
# As the model defines it, the arc is the data delay from the pin, less the capture clock's delay from the clk pin,
# plus the register's setup or hold time.
proc input_arc {port edge side} {
  set clock [dict get $::clock_pin [expr {$side eq "max" ? "min" : "max"}]]
  set worst ""
  foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1] {
    if {![$end is_check]} continue
    set path [$end path]
    set data [expr {[ps [$path arrival]] - [ps [[$path start_path] arrival]]}]
    set latency [expr {[ps [$end target_clk_delay]] - $clock}]
    set margin [ps [$end margin]]
    set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# clock-to-output arc from the arrivals of the last full search
# The arc is the latest arrival at the output from a rising edge, less the edge and the clk pin's arrival.
proc output_arc {port edge} {
  set clock [dict get $::clock_pin max]
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set worst ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> name] || [sta::find_clock $name] eq "NULL"} continue
    set value [expr {[ps [$path arrival]] - [ps [[sta::find_clock $name] time rise]] - $clock}]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  $paths finish
  return $worst
}

# the inputs of an interface with least setup slack at this corner
proc sample_inputs {ports count} {
  set names {}
  foreach end [find_timing_paths -from $ports -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -sort_by_slack] {
    set name [sta::get_full_name [[[$end path] start_path] pin]]
    if {$name ni $names} {
      lappend names $name
    }
    if {[llength $names] == $count} break
  }
  if {[llength $names] < $count} {
    fail "only [llength $names] timed inputs of [llength $ports]"
  }
  return $names
}

# Every output is compared, because its arc costs no search, but only the two inputs of least setup slack on each
# interface, because each input needs a search of its own. The load is the constraints' external load.
set axi {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_rvalid cfg_rready cfg_rdata* cfg_rresp*}
set interfaces [list \
  west_lsu {lsu_*} 2 \
  west_register_file {rf_*} 2 \
  east_memory {mem_*} 6 \
  east_cache {vc_*} 6 \
  north_axi_reg_clk $axi 3 \
  north_cfg_phase {cfg_phase} 3 \
  north_scan {scan_in* scan_out*} 3]
set samples {}
foreach {interface patterns load} $interfaces {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  if {[llength $inputs]} {
    foreach port [sample_inputs $inputs 2] {
      lappend samples $interface $port input $load
    }
  }
  foreach port [get_ports -quiet -filter "direction == output" $patterns] {
    lappend samples $interface [get_full_name $port] output $load
  }
}

foreach {pass commands} {model {} derated derates signed_off drivers} {
  foreach command [expr {$commands eq "" ? {} : [dict get $held $commands]}] {
    {*}$command
  }
  set clock_pin [dict create min [clock_pin_arrival min] max [clock_pin_arrival max]]
  foreach {interface port direction load} $samples {
    if {$direction eq "output"} {
      foreach edge {rise fall} {
        dict set database $pass $port rising_edge $edge [output_arc $port $edge]
      }
    }
  }
  foreach {interface port direction load} $samples {
    if {$direction eq "input"} {
      foreach edge {rise fall} {
        dict set database $pass $port setup_rising $edge [input_arc $port $edge max]
        dict set database $pass $port hold_rising $edge [input_arc $port $edge min]
      }
    }
  }
}

# An output with neither a clocked path nor an arc is constant or unread and is counted apart. Any other arc must be
# on both sides.
set table [open $::env(VIEW_TABLE) w]
puts $table "corner interface port arc edge liberty database difference derated signed_off"
set untimed 0
set compared 0
foreach {interface port direction load} $samples {
  set types [expr {$direction eq "input" ? {setup_rising hold_rising} : {rising_edge}}]
  foreach type $types {
    foreach edge {rise fall} {
      set timed [dict get $database model $port $type $edge]
      set derated [dict get $database derated $port $type $edge]
      set signed [dict get $database signed_off $port $type $edge]
      set modelled [dict exists $arcs $port $type $edge]
      if {$timed eq "" && $derated eq "" && $signed eq "" && !$modelled && $direction eq "output"} {
        incr untimed
        continue
      }
      if {$timed eq "" || $derated eq "" || $signed eq ""} {
        fail "$port: no $type path from the $edge edge on the database at $view_corner"
      }
      if {!$modelled} {
        fail "$port: the Liberty view has no $type arc for the $edge edge"
      }
      set modelled [arc_value [dict get $arcs $port $type $edge] $load]
      puts $table [format "%s %s %s %s %s %.1f %.1f %+.1f %.1f %.1f" $view_corner $interface $port $type $edge \
        $modelled $timed [expr {$modelled - $timed}] $derated $signed]
      incr compared
    }
  }
}
close $table
puts "view timing at $view_corner: $compared arcs in $::env(VIEW_TABLE)"
puts "$untimed output edges with neither a path nor an arc"
