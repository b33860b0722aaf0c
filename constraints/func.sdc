proc inputs {patterns} {
  return [get_ports -filter "direction == input" $patterns]
}
proc outputs {patterns} {
  return [get_ports -filter "direction == output" $patterns]
}

# clk
create_clock -name clk -period 940 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk
# The divider's clock gate passes every second clk pulse, so reg_clk rises at clk edges 1 and 5 and falls at edge 2.
create_generated_clock -name reg_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_clock_divider/u_clock_gate/u_cell/GCLK]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Functional mode holds scan shift off. The flow sets SCAN_EN_FREE and leaves scan_en free, so that shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [outputs {lsu_* rf_*}]
set_load 6 [outputs {mem_* vc_*}]
set_load 3 [outputs {cfg_* scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# west edge, load/store unit
set_input_delay {*}$core -max 375 [inputs {lsu_*}]
set_input_delay {*}$core -min 0 [inputs {lsu_*}]
set_output_delay {*}$core -max 375 [outputs {lsu_* rf_*}]
set_output_delay {*}$core -min 0 [outputs {lsu_* rf_*}]

# east edge, memory channels and vector cache
set_input_delay {*}$core -max 470 [inputs {mem_* vc_*}]
set_input_delay {*}$core -min 0 [inputs {mem_* vc_*}]
set_output_delay {*}$core -max 470 [outputs {mem_* vc_*}]
set_output_delay {*}$core -min 0 [outputs {mem_* vc_*}]

# north edge, AXI4-Lite on reg_clk at 45% of its period, with the register reset
set axi_inputs [inputs {cfg_aw* cfg_w* cfg_bready cfg_ar* cfg_rready cfg_rst_n}]
set axi_outputs [outputs {cfg_awready cfg_wready cfg_b* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp*}]
set_input_delay {*}$register -max 846 $axi_inputs
set_input_delay {*}$register -min 0 $axi_inputs
set_output_delay {*}$register -max 846 $axi_outputs
set_output_delay {*}$register -min 0 $axi_outputs

# north edge, cfg_phase from a clk register
set_output_delay {*}$core -max 423 [get_ports cfg_phase]
set_output_delay {*}$core -min 0 [get_ports cfg_phase]

# north edge, core and power-on resets and scan at 40% of clk
set_input_delay {*}$core -max 376 [inputs {rst_n por_n scan_en scan_in*}]
set_input_delay {*}$core -min 0 [inputs {rst_n por_n scan_en scan_in*}]
set_output_delay {*}$core -max 376 [outputs {scan_out*}]
set_output_delay {*}$core -min 0 [outputs {scan_out*}]

# asynchronous resets
# The resets are asserted asynchronously outside and meet two-stage synchronisers, so their setup check becomes a bound
# of one period of the synchroniser's clock from the port, without clock latency. por_n also reaches the register
# domain's synchroniser and takes the tighter clk bound there.
set_max_delay -ignore_clock_latency 940 -from [get_ports {rst_n por_n}]
# cfg_rst_n meets the register domain's synchroniser, so its bound is one reg_clk period.
set_max_delay -ignore_clock_latency 1880 -from [get_ports cfg_rst_n]
# The asynchronous resets have no hold check, because a synchroniser takes any arrival.
set_false_path -hold -from [get_ports {rst_n por_n cfg_rst_n}]
