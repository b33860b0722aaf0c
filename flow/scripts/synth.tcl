source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# The steps of Yosys's synth script are written out with -keepdc and -nordff, so that flops without reset keep their
# don't-care power-up value and stay out of memory read ports. Otherwise such flops are merged, replaced by constants
# or copied into read ports, and the RTL comparison at sign-off can match none of them.
proc coarse_synthesis {} {
  yosys proc
  check
  opt_expr -keepdc
  opt_clean
  check
  opt -nodffe -nosdff -keepdc
  fsm
  opt -keepdc
  wreduce -keepdc
  peepopt
  opt_clean
  alumacc
  share
  opt -keepdc
  memory -nomap -nordff
  opt_clean
}

# coarse synthesis, keeping every unit as a module
hierarchy -check
coarse_synthesis
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
flatten
coarse_synthesis

# fine synthesis, leaving the mapping to the final ABC run
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check -top $::env(DESIGN_NAME)
stat
check

chformal -remove
delete t:\$print
renames -wire
opt -purge -keepdc

# latches
techmap -map $::env(LATCH_MAP_FILE)

# clock gates on shared enables, ahead of flop mapping; scan.tcl moves their SE to scan_en
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic is mapped to the main flavour only, so that fast-flavour cells come only from timing repair and stay few.
log_cmd abc {*}$abc_args -dont_use *_ASAP7_75t_SL

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
