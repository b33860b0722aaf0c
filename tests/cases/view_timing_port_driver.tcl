# expect: and [1-9][0-9]* setup or hold arcs over
# The slow corner's view as it is written with the constraints' port drivers kept: the driver on clk is counted into
# every arc, so the view no longer matches the database.
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
foreach command {set_input_delay set_output_delay} {
  rename $command ""
  proc $command {args} {}
}
source $::env(PROJECT_DIR)/constraints/func.sdc
delete_generated_clock [get_clocks reg_clk]
write_timing_model -library_name vbe_slow -cell_name vbe $::env(CASE_OUT)
