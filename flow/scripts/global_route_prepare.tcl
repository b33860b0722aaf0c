# timing repair at global route keeps the margin for the move to extracted parasitics
source $::env(TECH_DIR)/margins.tcl
set ::env(SETUP_SLACK_MARGIN) $setup_margin(grt)

# The stock step calls the repair helper without a bound: it gets the same one as the clock tree step here.
if {[info procs ::repair_timing_helper_unbounded] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_unbounded
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_unbounded -max_iterations $::env(GRT_REPAIR_ITERATIONS) {*}$args
  }
}
