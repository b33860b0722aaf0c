source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

# the sign-off constraints, with scan_en held as in the mode
unset -nocomplain ::env(SCAN_EN_FREE)
puts "BEGIN sdc $::env(CHECK_MODE)"
read_sdc $::env(PROJECT_DIR)/constraints/$::env(CHECK_MODE).sdc
puts "END sdc"

# Endpoints are checked in func alone, because in shift OpenSTA passes no clock through a clock gate whose test enable
# is held at 1, and every register behind a gate would show as unconstrained.
if {$::env(CHECK_MODE) eq "func"} {
  puts "BEGIN check_setup"
  check_setup -verbose
  puts "END check_setup"
}

puts "BEGIN check_placement"
check_placement -verbose
puts "END check_placement"

foreach net {VDD VSS} {
  puts "BEGIN check_power_grid $net"
  check_power_grid -net $net
  puts "END check_power_grid"
}
puts "BEGIN supply_pins"
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
puts "END supply_pins"
puts "END REPORTS"
