FLOW_HOME ?= /opt/orfs/flow

SCAN_BUILD := build/scan
SCAN_BASE := build/flow/results/asap7/vbe/base
SCAN_REPORTS := build/flow/reports/asap7/vbe/base
SCAN_MACROS := tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv
SCAN_CASES = $(wildcard tests/cases/scan_shift_*.tcl)
SCAN_LIBRARIES = $(foreach flavour,LVT SLVT,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*)))

# each model is built on SCAN_JOBS threads, the good netlist and every case side by side
SCAN_JOBS ?= 2

# The netlist is large and runs for a few thousand cycles, so Verilator's DFG pass and C++ optimisation cost far more
# time than they save; without them a model of 78,000 cells builds in about three minutes.
SCAN_VERILATOR = timeout 1200 verilator --binary --timing -j $(SCAN_JOBS) --timescale 1ps/1ps -Wno-fatal -Wno-lint \
  -Wno-style -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module shift_tb -o shift_sim

.PHONY: scan-shift check-scan-shift

# scan_shift DATABASE, FOLDER, REPORT
define scan_shift
	@for tool in openroad yosys verilator tclsh timeout; do \
	  command -v $$tool > /dev/null || { echo "FAIL scan shift: $$tool is missing"; exit 1; }; \
	done
	@for file in $(1) $(3) $(SCAN_MACROS); do \
	  test -s $$file || { echo "FAIL scan shift: $$file is missing"; exit 1; }; \
	done
	@test -n "$(SCAN_LIBRARIES)" || { echo "FAIL scan shift: no SS Liberty files under $(FLOW_HOME)"; exit 1; }
	@test -n "$(SCAN_CASES)" || { echo "FAIL scan shift: no scan shift cases in tests/cases"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)/good

	# cell models from the kit's Liberty, chain table from the stitcher's list
	yosys -q -l $(2)/cells.log -p "$(foreach library,$(SCAN_LIBRARIES),read_liberty -ignore_miss_func $(library);) \
	  write_verilog -noattr $(2)/cells.v"
	tclsh flow/scan/chains.tcl $(3) $(2)/chains.svh

	# netlists: the database as it is, and each case's edit of it
	SCAN_DB=$(1) SCAN_NETLIST=$(2)/good/vbe.v openroad -no_init -exit -threads 1 flow/scan/netlist.tcl \
	  > $(2)/good/netlist.log 2>&1 || { cat $(2)/good/netlist.log; exit 1; }
	@for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  mkdir -p $(2)/$$name; \
	  CHECK_DB=$(1) CASE_DB=$(2)/$$name/vbe.odb openroad -no_init -exit -threads 1 $$case \
	    > $(2)/$$name/case.log 2>&1 || { cat $(2)/$$name/case.log; exit 1; }; \
	  SCAN_DB=$(2)/$$name/vbe.odb SCAN_NETLIST=$(2)/$$name/vbe.v openroad -no_init -exit -threads 1 flow/scan/netlist.tcl \
	    > $(2)/$$name/netlist.log 2>&1 || { cat $(2)/$$name/netlist.log; exit 1; }; \
	done

	# models, built side by side
	@jobs=""; \
	for folder in good $(notdir $(basename $(SCAN_CASES))); do \
	  $(SCAN_VERILATOR) --Mdir $(2)/$$folder/obj -I$(2) $(2)/cells.v flow/scan/clock_gate_model.v $(SCAN_MACROS) \
	    $(2)/$$folder/vbe.v flow/scan/shift_tb.sv > $(2)/$$folder/verilator.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	failed=0; \
	for job in $$jobs; do wait $$job || failed=1; done; \
	for folder in good $(notdir $(basename $(SCAN_CASES))); do \
	  test -x $(2)/$$folder/obj/shift_sim || { tail -n 20 $(2)/$$folder/verilator.log; failed=1; }; \
	done; \
	exit $$failed

	# the database must pass, each case must fail with its own line
	timeout 600 $(2)/good/obj/shift_sim > $(2)/good/shift.log 2>&1 || { cat $(2)/good/shift.log; exit 1; }
	@grep -v '^-' $(2)/good/shift.log
	@grep -q '^SCAN SHIFT PASS$$' $(2)/good/shift.log
	@for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$case states no expected failure"; exit 1; }; \
	  timeout 600 $(2)/$$name/obj/shift_sim > $(2)/$$name/shift.log 2>&1; \
	  if grep -q '^SCAN SHIFT PASS$$' $(2)/$$name/shift.log; then echo "$$name: the shift passed a broken chain"; exit 1; fi; \
	  grep -q "^FAIL $$expect" $(2)/$$name/shift.log || { echo "$$name: no 'FAIL $$expect' line"; \
	    cat $(2)/$$name/shift.log; exit 1; }; \
	  echo "$$name: failed as expected ($$expect)"; \
	done
endef

scan-shift: place
	$(call scan_shift,$(SCAN_BASE)/3_place.odb,$(SCAN_BUILD)/place,$(SCAN_REPORTS)/scan_chains.txt)

# the routed database, with the chains as reordered after the tree
check-scan-shift:
	$(call scan_shift,$(SCAN_BASE)/6_final.odb,$(SCAN_BUILD)/final,$(SCAN_REPORTS)/scan_chains_cts.txt)
