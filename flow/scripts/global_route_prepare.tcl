# setup margin of the stage
source $::env(TECH_DIR)/margins.tcl
set ::env(SETUP_SLACK_MARGIN) $setup_margin(grt)

# Slew and load are repaired with a 20% margin, because without it extraction put 203 pins over the library's 320 ps
# slew at SS. The margins are set in this hook, since the earlier stages' repairs read the same variables.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# routing capacity on the pin layers
# M2 and M3 keep more of their tracks for pin access, and the upper layers keep the platform's 25%. Global routing had
# filled 37% and 48% of their tracks, and the detailed route began with 32,707 violations, mostly on M2 and M3.
foreach {layer adjustment} $::env(GRT_PIN_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# hold repair before routing
# Most hold is repaired on placement estimates before the router runs, so that the hold buffers are routed with the
# rest. An incremental route of 3,500 hold buffers after global routing took over 20 minutes. Hold buffers may take
# setup down to the margin below, which the setup repair after routing restores.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement
# The buffer limit is raised to 10%, because at the default 5% the repair stopped with an error (RSZ-0060) while hold
# was still short. A repair that stops on the limit leaves the rest to the route ECO.
# The HB delay cells are freed for this repair alone, as in the tree step.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
if {[catch {repair_timing -hold -setup_margin $::env(GRT_HOLD_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -max_buffer_percent 10 -verbose} message]} {
  puts "hold repair before global routing stopped: $message"
}
set_dont_use $delay_cells
detailed_placement

# The stock step calls repair_timing_helper without a bound. Here it repairs setup, bounded as in the clock tree
# step, and then hold on the global-route parasitics, because hold at FF fell from the repair's margin to -32 ps at
# global route where long trunk nets reached their far leaves later than estimated.
# No setup repair follows this hold repair, so it keeps the setup margin of the stage. With the pre-route limit of
# 5 ps it put a delay cell at the port mem_rsp_id[50], ahead of 48 um of wire, and left that path at 15.2 ps.
if {[info procs ::repair_timing_helper_unbounded] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_unbounded
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_unbounded -setup -max_iterations $::env(GRT_REPAIR_ITERATIONS) {*}$args
    set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_L]
    unset_dont_use $delay_cells
    if {[catch {repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
          -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 2 -verbose} message]} {
      puts "hold repair at global route stopped: $message"
    }
    set_dont_use $delay_cells
  }
}
