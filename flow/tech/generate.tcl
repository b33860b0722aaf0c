if {[llength $argv] != 1} {
  puts stderr "usage: tclsh flow/tech/generate.tcl OUTPUT_DIR"
  exit 2
}
set out [lindex $argv 0]

proc fail {message} {
  puts stderr "generate.tcl: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} { fail "kit file missing: $path" }
  return $path
}

proc slurp {path} {
  set channel [open $path]
  if {[file extension $path] eq ".gz"} { zlib push gunzip $channel }
  set text [read $channel]
  close $channel
  return $text
}

# kit files
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
set platform $::env(FLOW_HOME)/platforms/asap7
set platform_config [need $platform/config.mk]
set platform_rc [need $platform/setRC.tcl]
set rules [need $platform/rcx_patterns.rules]
set tech_lef [need $platform/lef/asap7_tech_1x_201209.lef]

set main_vt L
set fast_vt SL
set libraries {}
foreach {vt flavour} {L LVT SL SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
    if {[llength $found] != 1} { fail "expected one $family $flavour SS Liberty file, found [llength $found]" }
    lappend libraries $vt $family [lindex $found 0]
  }
}

# liberty cells
proc read_cells {path vt family} {
  global cells
  set text [slurp $path]
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
  if {![llength $starts]} { fail "no cells in $path" }
  set bounds {}
  foreach {whole name} $starts { lappend bounds [lindex $whole 0] [string range $text {*}$name] }
  lappend bounds [string length $text] {}
  for {set i 0} {$i < [llength $bounds] - 2} {incr i 2} {
    set name [lindex $bounds [expr {$i + 1}]]
    set body [string range $text [lindex $bounds $i] [expr {[lindex $bounds [expr {$i + 2}]] - 1}]]
    if {![regexp {area\s*:\s*([0-9.]+)} $body -> area]} { fail "cell $name in $path has no area" }
    set kind logic
    set clocked ""
    set outputs {}
    set scan 0
    set asynchronous 0
    if {$family eq "SEQ"} {
      if {[regexp {clock_gating_integrated_cell} $body]} {
        set kind gate
      } elseif {[regexp {\n\s*ff\s*\(} $body]} {
        set kind flop
      } elseif {[regexp {\n\s*latch\s*\(} $body]} {
        set kind latch
      }
      regexp {clocked_on\s*:\s*"([^"]*)"} $body -> clocked
      foreach {match pin} [regexp -all -inline {\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*\n\s*direction\s*:\s*output} $body] {
        lappend outputs $pin
      }
      set scan [regexp {next_state\s*:\s*"[^"]*\mSE\M[^"]*\mSI\M} $body]
      set asynchronous [regexp {\n\s*(clear|preset)\s*:} $body]
    }
    set drive ""
    regexp {x([0-9p]+)(DC|f)?_ASAP7} $name -> drive
    dict set cells $name [dict create vt $vt family $family area $area kind $kind clocked $clocked \
      outputs [lsort $outputs] scan $scan asynchronous $asynchronous drive $drive]
  }
}

set cells {}
foreach {vt family path} $libraries { read_cells $path $vt $family }

# platform's own don't-use patterns
set dont_use {}
foreach line [split [slurp $platform_config] \n] {
  if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> patterns]} {
    lappend dont_use {*}$patterns
  }
}
if {![llength $dont_use]} { fail "no DONT_USE_CELLS in $platform_config" }
proc blocked {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# flops without a scan twin, and asynchronous cells
set twins {}
set scan_map {}
dict for {name cell} $cells {
  if {[dict get $cell kind] ne "flop" || [dict get $cell scan]} continue
  set key [list [dict get $cell vt] [dict get $cell clocked] [dict get $cell outputs] [dict get $cell drive]]
  set twin ""
  dict for {other candidate} $cells {
    if {[dict get $candidate kind] ne "flop" || ![dict get $candidate scan] || [dict get $candidate asynchronous]} continue
    set other_key [list [dict get $candidate vt] [dict get $candidate clocked] [dict get $candidate outputs] [dict get $candidate drive]]
    if {$other_key eq $key} { set twin $other }
  }
  if {$twin eq "" || [dict get $cell asynchronous]} {
    if {![blocked $name]} { lappend dont_use $name }
  } elseif {[dict get $cell vt] eq $main_vt} {
    lappend scan_map $name $twin
  }
}
dict for {name cell} $cells {
  if {[dict get $cell asynchronous] && ![blocked $name]} { lappend dont_use $name }
}

# Flops, latches, clock gates and ties stay in the main flavour, so that the clock tree and hold behave alike at every
# corner.
dict for {name cell} $cells {
  if {[dict get $cell vt] ne $fast_vt} continue
  if {[dict get $cell kind] ne "logic" || [string match TIE* $name]} {
    if {![blocked $name]} { lappend dont_use $name }
  }
}

if {![llength $scan_map]} { fail "no flop with a scan twin found" }

# clock cells
set clock_buffers {}
foreach drive {4 8 12 16 24} {
  set found ""
  foreach candidate [list BUFx${drive}_ASAP7_75t_$main_vt BUFx${drive}f_ASAP7_75t_$main_vt] {
    if {[dict exists $cells $candidate] && ![blocked $candidate]} { set found $candidate; break }
  }
  if {$found eq ""} { fail "no usable clock buffer of drive $drive" }
  lappend clock_buffers $found
}
set clock_inverters {}
set clock_gates {}
dict for {name cell} $cells {
  if {[dict get $cell vt] ne $main_vt} continue
  if {[string match CKINVDC* $name]} { lappend clock_inverters $name }
  if {[dict get $cell kind] eq "gate"} { lappend clock_gates $name }
}
if {![llength $clock_inverters] || ![llength $clock_gates]} { fail "no clock inverters or clock gates found" }

# layer geometry from the technology LEF
set layers {}
set layer ""
foreach line [split [slurp $tech_lef] \n] {
  if {[regexp {^LAYER (M[0-9])\s*$} $line -> layer]} continue
  if {$layer eq ""} continue
  if {[regexp {^END } $line]} {
    if {![dict exists $layers $layer pitch] || ![dict exists $layers $layer width]} { fail "no pitch or width for $layer" }
    set layer ""
  } elseif {![dict exists $layers $layer pitch] && [regexp {^\s*PITCH\s+([0-9.]+)} $line -> value]} {
    dict set layers $layer pitch $value
  } elseif {![dict exists $layers $layer width] && [regexp {^\s*WIDTH\s+([0-9.]+)} $line -> value]} {
    dict set layers $layer width $value
  }
}
if {[dict size $layers] != 9} { fail "expected M1 to M9 in $tech_lef, found [dict keys $layers]" }

# extraction rule tables by pattern
set tables {}
set lines [split [slurp $rules] \n]
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [string trim [lindex $lines $i]]
  if {![regexp {^Metal (\d+) (RESOVER|OVER|UNDER) (\d+)( UNDER (\d+))?$} $line -> metal pattern below - above]} continue
  if {![string match "DIST count*" [lindex $lines [expr {$i + 1}]]]} continue
  set rows {}
  for {set j [expr {$i + 2}]} {![string match END* [lindex $lines $j]]} {incr j} {
    lappend rows [lindex $lines $j]
  }
  dict set tables [string trim "$metal $pattern $below $above"] $rows
  set i $j
}
proc table {key} {
  if {![dict exists $::tables $key] || ![llength [dict get $::tables $key]]} { fail "no rule table '$key' in the extraction rules" }
  return [dict get $::tables $key]
}

# per-layer RC from the rules
# Capacitance lies between that of the isolated wire and that of a wire with both neighbours at minimum spacing, by the
# share of neighbour tracks in use given for each layer.
set track_use {M1 0.5 M2 0.9 M3 0.65 M4 0.75 M5 0.65 M6 0.55 M7 0.3 M8 0.3 M9 0.3}
set rules_rc {}
foreach layer [lsort [dict keys $layers]] {
  set n [string range $layer 1 end]
  set resistance [lindex [lindex [table "$n RESOVER 0"] 0] 3]
  if {$n == 1} {
    set context "1 UNDER 2"
  } elseif {$n == 9} {
    set context "9 OVER 8"
  } else {
    set context "$n OVER [expr {$n - 1}] [expr {$n + 1}]"
  }
  set rows [table $context]
  lassign [lindex $rows 0] spacing coupling fringe
  set dense [expr {2 * $coupling + $fringe}]
  set isolated ""
  foreach row $rows {
    if {[lindex $row 1] == 0} { set isolated [lindex $row 2]; break }
  }
  if {$isolated eq ""} { set isolated [lindex [lindex $rows end] 2] }
  set share [dict get $track_use $layer]
  set capacitance [expr {1000.0 * ($isolated + $share * ($dense - $isolated))}]
  dict set rules_rc $layer [list [expr {1.0 * $resistance}] $capacitance]
}

# factors fitted on a routed and extracted pass by fit_rc.py
set fit {}
foreach line [split [slurp [need [file dirname [info script]]/rc_fit.txt]] \n] {
  if {[regexp {^(layer|signal|clock) (.*)$} $line -> kind values]} {
    if {$kind eq "layer"} {
      dict set fit [lindex $values 0] [lrange $values 1 end]
    } else {
      dict set fit $kind $values
    }
  }
}
set rc {}
dict for {layer values} $rules_rc {
  if {![dict exists $fit $layer]} { fail "rc_fit.txt has no factors for $layer" }
  lassign $values resistance capacitance
  dict set rc $layer [list [expr {$resistance * [dict get $fit $layer resistance]}] \
    [expr {$capacitance * [dict get $fit $layer capacitance]}]]
}
set wire_rc {}
foreach kind {signal} {
  if {![dict exists $fit $kind]} { fail "rc_fit.txt has no $kind row" }
  set resistance 0.0
  set capacitance 0.0
  dict for {layer share} [dict get $fit $kind shares] {
    lassign [dict get $rules_rc $layer] r c
    set resistance [expr {$resistance + $share * $r}]
    set capacitance [expr {$capacitance + $share * $c}]
  }
  dict set wire_rc $kind [list [expr {$resistance * [dict get $fit $kind resistance]}] \
    [expr {$capacitance * [dict get $fit $kind capacitance]}]]
}

# Via resistance comes from the platform, because neither the rules nor the LEF give it.
set vias {}
foreach line [split [slurp $platform_rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(V[0-9])\s+-resistance\s+(\S+)} $line -> via value]} {
    lappend vias $via $value
  }
}
if {[llength $vias] != 16} { fail "expected via resistances V1 to V8 in $platform_rc" }

# outputs
file mkdir $out

set file [open $out/dont_use.txt w]
puts $file [join $dont_use \n]
close $file

set file [open $out/scan_map.txt w]
foreach {plain scan} $scan_map { puts $file "$plain $scan" }
close $file

set file [open $out/clock_cells.tcl w]
puts $file "set clock_buffers {$clock_buffers}"
puts $file "set clock_inverters {$clock_inverters}"
puts $file "set clock_gates {$clock_gates}"
close $file

proc write_rc {path rc vias wire_rc} {
  set file [open $path w]
  dict for {layer values} $rc {
    lassign $values resistance capacitance
    puts $file [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $layer $resistance $capacitance]
  }
  foreach {via value} $vias {
    puts $file "set_layer_rc -via $via -resistance $value"
  }
  dict for {kind values} $wire_rc {
    lassign $values resistance capacitance
    puts $file [format "set_wire_rc -%s -resistance %.5e -capacitance %.5e" $kind $resistance $capacitance]
  }
  # Clock wires take the fitted values of M5, the trunk layer, rather than the clock row of rc_fit.txt. That row is
  # fitted on the median clock net, a short leaf whose resistance is mostly vias, and made the estimated tree 165 ps
  # late at TT with twice the spread of register arrivals.
  if {[dict size $wire_rc]} { puts $file "set_wire_rc -clock -layer M5" }
  close $file
}
write_rc $out/rc.tcl $rc $vias $wire_rc

# the rules' values alone, which fit_rc.py reads
write_rc $out/rc_rules.tcl $rules_rc $vias {}

# setup margin of each stage in ps, fitted by fit_margins.py
set margins {}
foreach line [split [slurp [need [file dirname [info script]]/margins.txt]] \n] {
  if {[regexp {^(place|cts|grt) .* (\d+)$} $line -> stage margin]} { dict set margins $stage $margin }
}
set file [open $out/margins.tcl w]
foreach stage {place cts grt} {
  if {![dict exists $margins $stage]} { fail "margins.txt gives no margin for $stage" }
  puts $file "set setup_margin($stage) [dict get $margins $stage]"
}
close $file

puts "generate.tcl: [llength $dont_use] don't-use entries, [expr {[llength $scan_map] / 2}] scan twins,\
  [llength $clock_buffers] clock buffers, [dict size $rc] layers in $out"
