proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] cell-set: $text"
  exit [expr {$ok ? 0 : 1}]
}

proc slurp {path} {
  if {![file isfile $path]} { verdict 0 "no file at '$path'" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

foreach name {CELL_SET_DBS CELL_SET_SCRIPTS TECH_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { verdict 0 "$name names nothing" }
}

# rules of the technology set-up
set barred [split [string trim [slurp $::env(TECH_DIR)/dont_use.txt]] \n]
if {![llength $barred]} { verdict 0 "$::env(TECH_DIR)/dont_use.txt bars no cell" }
set scan_twins {}
foreach {flop twin} [slurp $::env(TECH_DIR)/scan_map.txt] { lappend scan_twins $twin }
source $::env(TECH_DIR)/clock_cells.tcl
if {![llength $scan_twins] || ![llength $clock_gates]} { verdict 0 "the set-up names no scan twin or no clock gate" }

proc barred {name} {
  foreach pattern $::barred {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# flow scripts and settings
# A stage may not free a barred cell, nor set the don't-use list from anything but the generated one.
set offences {}
foreach path $::env(CELL_SET_SCRIPTS) {
  set number 0
  foreach line [split [slurp $path] \n] {
    incr number
    set code [string trim $line]
    if {[string match #* $code]} continue
    if {[regexp {\munset_dont_use\M} $code]} {
      lappend offences "[file tail $path]:$number frees barred cells ($code)"
    } elseif {[regexp {DONT_USE_CELLS\s*[:+?]?=|\m(set|append|lappend)\s+(::)?env\(DONT_USE_CELLS\)} $code] &&
              ![string match *dont_use.txt* $code]} {
      lappend offences "[file tail $path]:$number sets the don't-use list itself ($code)"
    }
  }
}
puts "[llength $::env(CELL_SET_SCRIPTS)] flow scripts and settings files read, [llength $offences] offences"
foreach offence $offences { puts "  $offence" }

# cells of each stage's database
# Scan twins and clock gates are instantiated by name from the set-up's own lists, and fill and tap cells are placed
# by the platform's physical steps, so the don't-use list, which steers synthesis and repair, does not apply to them.
set strays {}
foreach path $::env(CELL_SET_DBS) {
  if {![file isfile $path]} { verdict 0 "no database at '$path'" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set counts [dict create]
  set total 0
  set structural 0
  foreach inst [$block getInsts] {
    incr total
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP} || ![barred $name]} continue
    if {$name in $scan_twins || $name in $clock_gates} {
      incr structural
      continue
    }
    dict incr counts $name
  }
  set found [lmap {name count} $counts {string cat "$count $name"}]
  puts "[file tail $path]: $total instances, $structural scan twins and clock gates,\
    [llength $found] barred masters otherwise[expr {[llength $found] ? ": [join $found {, }]" : ""}]"
  if {[llength $found]} { lappend strays "[file tail $path] holds [join $found {, }]" }
  odb::dbDatabase_destroy $db
}

if {[llength $offences] || [llength $strays]} {
  verdict 0 [join [concat $offences $strays] "; "]
}
verdict 1 "no flow script frees a cell that the set-up bars, and [llength $::env(CELL_SET_DBS)] databases hold none\
  outside the scan twins, clock gates, fill and taps"
