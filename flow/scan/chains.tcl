lassign $argv report include

# chain lengths and clk synchroniser first stages
set file [open $report]
set lengths {}
set stages {}
foreach line [split [read $file] \n] {
  switch [lindex $line 0] {
    chain {
      set chain [lindex $line 1]
      set position 0
      lappend lengths 0
    }
    clk - reg_clk {
      # first stages on clk capture their reset input at the capture edge whatever the loaded state
      set name [lindex [split [string trim $line] " "] 1]
      if {[lindex $line 0] eq "clk" && [regexp {reset_sync/stage1\$} $name]} {
        lappend stages [list $chain $position $name]
      }
      incr position
      lset lengths $chain $position
    }
    lockup - "" {}
    default { error "unexpected line in $report: $line" }
  }
}
close $file
if {[llength $lengths] != 8} { error "$report lists [llength $lengths] chains, not 8" }
if {![llength $stages]} { error "$report lists no synchroniser first stage on clk" }

# Functions stand in for array parameters, which Icarus does not take.
proc table {out name values} {
  puts $out "function automatic int $name\(input int index\);"
  puts $out "  case (index)"
  set index 0
  foreach value $values {
    puts $out "    $index: return $value;"
    incr index
  }
  puts $out "    default: return -1;"
  puts $out "  endcase"
  puts $out "endfunction"
}

set out [open $include w]
puts $out "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $out "localparam int TOTAL = [tcl::mathop::+ {*}$lengths];"
puts $out "localparam int FIRST_STAGES = [llength $stages];"
table $out chain_length $lengths
table $out first_stage_chain [lmap stage $stages { lindex $stage 0 }]
table $out first_stage_position [lmap stage $stages { lindex $stage 1 }]
close $out
