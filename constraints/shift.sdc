# clk
# In scan shift the divider's gate is held open, so every register, reg_clk's included, shifts on clk.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Scan shift holds scan_en high throughout.
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# every port at 40% of the shift clock
set ports [all_inputs -no_clocks]
set_input_delay {*}$core -max 4000 $ports
set_input_delay {*}$core -min 0 $ports
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# asynchronous resets
# The resets are asserted asynchronously outside and meet two-stage synchronisers, so their setup check becomes a bound
# of one shift period from the port, without clock latency.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n por_n cfg_rst_n}]
# The asynchronous resets have no hold check, because a synchroniser takes any arrival.
set_false_path -hold -from [get_ports {rst_n por_n cfg_rst_n}]
