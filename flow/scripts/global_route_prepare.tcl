# timing repair at global route keeps the margin for the move to extracted parasitics
source $::env(TECH_DIR)/margins.tcl
set ::env(SETUP_SLACK_MARGIN) $setup_margin(grt)

# The stock step calls the repair helper without a bound: here it repairs setup alone, bounded like the clock tree
# step. Hold is repaired after the tree. At global route each hold move took about 20 seconds, and the misses left
# after the tree are into reg_clk, which its latency and the fast corner's copy of the slow latency cause.
if {[info procs ::repair_timing_helper_unbounded] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_unbounded
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_unbounded -setup -max_iterations $::env(GRT_REPAIR_ITERATIONS) {*}$args
  }
}
