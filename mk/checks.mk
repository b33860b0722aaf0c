# own checks of the targets that sign-off does not measure
OWN_CHECK_TARGETS := check-reset check-vt-mix check-cell-set check-rc-correlation check-stage-margins check-clock-tree \
  check-cases

CHECKS_BUILD := build/checks
CHECK_DIR ?= $(CHECKS_BUILD)
CHECK_THREADS ?= 2
VERDICT := flow/check/verdict.sh
CHECK_ORFS = $(ORFS) NUM_CORES=$(CHECK_THREADS) run

# inputs, the flow's results unless given
RESET_PATCH ?=
FINAL_DB ?= $(FLOW_RESULTS)/6_final.odb
FINAL_SDC ?= $(FLOW_RESULTS)/6_final.sdc
FINAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef
VT_MIX_DB ?= $(FINAL_DB)
GLOBAL_ROUTE_SPEF ?= $(FLOW_RESULTS)/5_global_route_slow.spef
RC_TABLE ?= $(TECH_BUILD)/rc.tcl
GLOBAL_ROUTE_SLACK ?= $(FLOW_REPORTS)/5_global_route_slack.txt
STAGE_MARGINS ?= $(TECH_BUILD)/margins.tcl
# The last hold repair runs in the global-route step ahead of the router, so its database is the one after the tree
# and hold repair.
CLOCK_TREE_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
CLOCK_TREE_SDC ?= $(FLOW_RESULTS)/5_1_grt.sdc
CLOCK_TREE_SPEF ?=

# given routed lengths and extracted slack, each replacing its step
NET_WIRES ?=
EXTRACTED_SLACK ?=

.PHONY: checks $(OWN_CHECK_TARGETS) check-ir-share

checks: $(OWN_CHECK_TARGETS)

# four-state reset simulation of the RTL in Icarus
check-reset:
	@$(VERDICT) reset-sim $(CHECK_DIR)/reset.log tests/reset/run.sh $(CHECK_DIR)/reset $(RESET_PATCH)

# share of SLVT cells
check-vt-mix:
	@$(VERDICT) vt-mix $(CHECK_DIR)/vt_mix.log $(CHECK_ORFS) RUN_SCRIPT=$(CURDIR)/flow/check/vt_mix.tcl \
	  RUN_LOG_NAME_STEM=check_vt_mix VT_MIX_DB=$(abspath $(VT_MIX_DB))

# no stage frees a cell that the technology set-up bars
CELL_SET_DBS ?= $(addprefix $(FLOW_RESULTS)/,1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_1_grt.odb \
  5_2_route_drt.odb 5_2_route.odb 6_final.odb)
CELL_SET_SCRIPTS ?= $(sort $(wildcard flow/scripts/*.tcl)) flow/config.mk
check-cell-set:
	@$(VERDICT) cell-set $(CHECK_DIR)/cell_set.log $(CHECK_ORFS) RUN_SCRIPT=$(CURDIR)/flow/check/cell_set.tcl \
	  RUN_LOG_NAME_STEM=check_cell_set CELL_SET_DBS="$(abspath $(CELL_SET_DBS))" \
	  CELL_SET_SCRIPTS="$(abspath $(CELL_SET_SCRIPTS))"

# estimated against extracted parasitics of each routed net over 20 um, by main layer
check-rc-correlation:
	@mkdir -p $(CHECK_DIR)
	@$(VERDICT) rc-correlation $(CHECK_DIR)/rc_correlation.log bash -c "\
	  $(if $(NET_WIRES),true,$(CHECK_ORFS) RUN_SCRIPT=$(CURDIR)/flow/check/net_wires.tcl RUN_LOG_NAME_STEM=check_net_wires \
	    FINAL_DB=$(abspath $(FINAL_DB)) NET_WIRES=$(abspath $(CHECK_DIR))/net_wires.txt) && \
	  python3 flow/check/rc_correlation.py $(GLOBAL_ROUTE_SPEF) $(FINAL_SPEF) $(or $(NET_WIRES),$(CHECK_DIR)/net_wires.txt) \
	    $(RC_TABLE)"

# endpoints that meet the global-route margin keep non-negative setup slack after extraction
# The detailed route is timed on its own extraction before the route ECO, since the ECO repairs setup on that same
# extraction and would hide every endpoint that the margin failed to cover.
ROUTED_DB ?= $(FLOW_RESULTS)/5_2_route_drt.odb
ROUTED_SDC ?= $(FLOW_RESULTS)/5_1_grt.sdc
ROUTED_SPEF ?= $(FLOW_RESULTS)/5_2_route_drt.spef
check-stage-margins:
	@mkdir -p $(CHECK_DIR)
	@$(VERDICT) stage-margins $(CHECK_DIR)/stage_margins.log bash -c "\
	  $(if $(EXTRACTED_SLACK),true,$(CHECK_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/check/extracted_slack.tcl \
	    RUN_LOG_NAME_STEM=check_extracted_slack ROUTED_DB=$(abspath $(ROUTED_DB)) ROUTED_SDC=$(abspath $(ROUTED_SDC)) \
	    ROUTED_SPEF=$(abspath $(ROUTED_SPEF)) EXTRACTED_SLACK=$(abspath $(CHECK_DIR))/extracted_slack.txt) && \
	  python3 flow/check/stage_margins.py $(GLOBAL_ROUTE_SLACK) $(or $(EXTRACTED_SLACK),$(CHECK_DIR)/extracted_slack.txt) \
	    $(STAGE_MARGINS)"

# gate before detailed routing, on the global route's parasitics
GATE_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
GATE_SDC ?= $(FLOW_RESULTS)/5_1_grt.sdc
GATE_SPEF ?= $(FLOW_RESULTS)/5_global_route_slow.spef
check-global-route:
	@mkdir -p $(CHECK_DIR)
	@$(VERDICT) global-route $(CHECK_DIR)/global_route.log bash -c "\
	  $(if $(GATE_FIGURES),true,for corner in slow typical fast; do \
	    $(CHECK_ORFS) CORNERS=\$$corner RUN_SCRIPT=$(CURDIR)/flow/check/global_route.tcl RUN_LOG_NAME_STEM=check_global_route_\$$corner \
	      GATE_DB=$(abspath $(GATE_DB)) GATE_SDC=$(abspath $(GATE_SDC)) GATE_SPEF=$(abspath $(GATE_SPEF)) \
	      GATE_FIGURES=$(abspath $(CHECK_DIR))/global_route_\$$corner.txt || exit 1; \
	  done) && \
	  python3 flow/check/global_route.py $(or $(GATE_FIGURES),$(CHECK_DIR)/global_route_slow.txt \
	    $(CHECK_DIR)/global_route_typical.txt $(CHECK_DIR)/global_route_fast.txt) $(TECH_BUILD)/margins.tcl"

# utilisation after the clock tree and hold repair, skew and insertion delay of both clocks at SS and FF
check-clock-tree:
	@mkdir -p $(CHECK_DIR)
	@$(VERDICT) clock-tree $(CHECK_DIR)/clock_tree.log bash -c "\
	  for corner in slow fast; do \
	    $(CHECK_ORFS) CORNERS=\$$corner RUN_SCRIPT=$(CURDIR)/flow/check/clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree_\$$corner \
	      CLOCK_TREE_DB=$(abspath $(CLOCK_TREE_DB)) CLOCK_TREE_SDC=$(abspath $(CLOCK_TREE_SDC)) \
	      CLOCK_TREE_SPEF=$(if $(CLOCK_TREE_SPEF),$(abspath $(CLOCK_TREE_SPEF))) \
	      CLOCK_TREE_FIGURES=$(abspath $(CHECK_DIR))/clock_tree_\$$corner.txt || exit 1; \
	  done && \
	  python3 flow/check/clock_tree.py $(CHECK_DIR)/clock_tree_slow.txt $(CHECK_DIR)/clock_tree_fast.txt"

# The block's static IR drop from sign-off is held to its 1% share of the chip's 3% limit, since the levels' drops add.
IR_REPORT ?= build/signoff/full/report.json
IR_SHARE_PCT ?= 1
check-ir-share:
	@$(VERDICT) ir-share $(CHECK_DIR)/ir_share.log python3 flow/check/ir_share.py $(IR_REPORT) $(IR_SHARE_PCT)

# bad cases, each failing its check with the text of its 'expect:' line
CASES_BUILD := $(CHECKS_BUILD)/cases
RESET_CASES = $(wildcard tests/cases/reset_*.patch)
VT_MIX_CASES = $(wildcard tests/cases/vt_mix_*.tcl)
RC_CASES = $(wildcard tests/cases/rc_correlation_*.spef)
MARGIN_CASES = $(wildcard tests/cases/stage_margins_*.txt)
CLOCK_TREE_CASES = $(wildcard tests/cases/clock_tree_*.tcl)
GATE_CASES = $(wildcard tests/cases/global_route_typical_*.txt)
VIEW_TIMING_CASES = $(wildcard tests/cases/view_timing_*.tcl)
IR_SHARE_CASES = $(wildcard tests/cases/ir_share_*.json)
CELL_SET_DATABASE_CASES = $(wildcard tests/cases/cell_set_database_*.tcl)
CELL_SET_SCRIPT_CASES = $(wildcard tests/cases/cell_set_script_*.tcl)
CELL_SET_CASE_DB ?= $(FLOW_RESULTS)/3_place.odb

# case FILE, check NAME, then the command that runs the check on the bad input
define expect_failure
expect_failure() { \
  file=$$1; name=$$2; shift 2; \
  expect=$$(sed -n 's/^.*expect: //p' $$file | head -n 1); \
  test -n "$$expect" || { echo "$$file states no expected failure"; return 1; }; \
  log=$(CASES_BUILD)/$$(basename $$file).log; \
  if "$$@" > $$log 2>&1; then echo "$$file: the $$name check passed a bad input"; cat $$log; return 1; fi; \
  grep -q "^FAIL $$name: .*$$expect" $$log || { echo "$$file: no 'FAIL $$name: ... $$expect' line"; cat $$log; return 1; }; \
  echo "$$file: failed as expected ($$expect)"; \
}
endef

# spoiled copy of the input database, written by the case FILE
define spoil_database
spoil_database() { \
  file=$$1; input=$$2; output=$(CURDIR)/$(CASES_BUILD)/$$(basename $$file .tcl).odb; \
  rm -f $$output; \
  $(CHECK_ORFS) RUN_SCRIPT=$(CURDIR)/$$file RUN_LOG_NAME_STEM=case_$$(basename $$file .tcl) \
    CASE_IN=$(abspath $$input) CASE_OUT=$$output > $(CASES_BUILD)/$$(basename $$file .tcl).spoil.log 2>&1 \
    && test -f $$output || { echo "$$file: could not spoil $$input"; cat $(CASES_BUILD)/$$(basename $$file .tcl).spoil.log; return 1; }; \
}
endef

check-cases:
	@mkdir -p $(CASES_BUILD)
	@for cases in "$(RESET_CASES)" "$(VT_MIX_CASES)" "$(RC_CASES)" "$(MARGIN_CASES)" "$(CLOCK_TREE_CASES)" "$(GATE_CASES)" "$(VIEW_TIMING_CASES)" "$(IR_SHARE_CASES)"; do \
	  test -n "$$cases" || { echo "a check has no bad case in tests/cases"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory cell-set-cases
	@$(expect_failure); \
	for file in $(RESET_CASES); do \
	  expect_failure $$file reset-sim $(MAKE) --no-print-directory check-reset RESET_PATCH=$$file \
	    CHECK_DIR=$(CASES_BUILD)/$$(basename $$file .patch) || exit 1; \
	done
	@$(expect_failure); $(spoil_database); \
	for file in $(VT_MIX_CASES); do \
	  spoil_database $$file $(VT_MIX_DB) || exit 1; \
	  expect_failure $$file vt-mix $(MAKE) --no-print-directory check-vt-mix \
	    VT_MIX_DB=$(CASES_BUILD)/$$(basename $$file .tcl).odb CHECK_DIR=$(CASES_BUILD)/$$(basename $$file .tcl) || exit 1; \
	done
	@$(expect_failure); \
	for file in $(RC_CASES); do \
	  expect_failure $$file rc-correlation $(MAKE) --no-print-directory check-rc-correlation \
	    GLOBAL_ROUTE_SPEF=tests/cases/global_route_estimate.spef FINAL_SPEF=$$file NET_WIRES=tests/cases/routed_net_wires.tsv \
	    CHECK_DIR=$(CASES_BUILD)/$$(basename $$file .spef) || exit 1; \
	done
	@$(expect_failure); \
	for file in $(VIEW_TIMING_CASES); do \
	  expect_failure $$file view-timing $(MAKE) --no-print-directory check-view-timing VIEW_TIMING_CASE=$$file \
	    VIEW_TIMING_CORNERS=slow CHECK_DIR=$(CASES_BUILD)/$$(basename $$file .tcl) || exit 1; \
	done
	@$(expect_failure); \
	for file in $(IR_SHARE_CASES); do \
	  expect_failure $$file ir-share $(MAKE) --no-print-directory check-ir-share IR_REPORT=$$file \
	    CHECK_DIR=$(CASES_BUILD)/$$(basename $$file .json) || exit 1; \
	done
	@$(expect_failure); \
	for file in $(GATE_CASES); do \
	  expect_failure $$file global-route $(MAKE) --no-print-directory check-global-route \
	    GATE_FIGURES="tests/cases/global_route_good_slow.txt $$file tests/cases/global_route_good_fast.txt" \
	    CHECK_DIR=$(CASES_BUILD)/$$(basename $$file .txt) || exit 1; \
	done
	@$(expect_failure); \
	for file in $(MARGIN_CASES); do \
	  expect_failure $$file stage-margins $(MAKE) --no-print-directory check-stage-margins \
	    GLOBAL_ROUTE_SLACK=tests/cases/global_route_slack.txt EXTRACTED_SLACK=$$file \
	    CHECK_DIR=$(CASES_BUILD)/$$(basename $$file .txt) || exit 1; \
	done
	@$(expect_failure); $(spoil_database); \
	for file in $(CLOCK_TREE_CASES); do \
	  spoil_database $$file $(CLOCK_TREE_DB) || exit 1; \
	  expect_failure $$file clock-tree $(MAKE) --no-print-directory check-clock-tree \
	    CLOCK_TREE_DB=$(CASES_BUILD)/$$(basename $$file .tcl).odb CHECK_DIR=$(CASES_BUILD)/$$(basename $$file .tcl) || exit 1; \
	done

# A database case spoils CELL_SET_CASE_DB, which is the placement's, ahead of any hold repair. A script case is read
# alone beside that database.
.PHONY: cell-set-cases
cell-set-cases:
	@mkdir -p $(CASES_BUILD)
	@test -n "$(CELL_SET_DATABASE_CASES)" -a -n "$(CELL_SET_SCRIPT_CASES)" || { echo "the cell-set check lacks a bad case"; exit 1; }
	@$(expect_failure); $(spoil_database); \
	for file in $(CELL_SET_DATABASE_CASES); do \
	  spoil_database $$file $(CELL_SET_CASE_DB) || exit 1; \
	  expect_failure $$file cell-set $(MAKE) --no-print-directory check-cell-set \
	    CELL_SET_DBS=$(CASES_BUILD)/$$(basename $$file .tcl).odb CHECK_DIR=$(CASES_BUILD)/$$(basename $$file .tcl) || exit 1; \
	done
	@$(expect_failure); \
	for file in $(CELL_SET_SCRIPT_CASES); do \
	  expect_failure $$file cell-set $(MAKE) --no-print-directory check-cell-set CELL_SET_DBS=$(CELL_SET_CASE_DB) \
	    CELL_SET_SCRIPTS=$$file CHECK_DIR=$(CASES_BUILD)/$$(basename $$file .tcl) || exit 1; \
	done

# Liberty views against the final database's timing at each corner
# The tolerance is 10 ps, about a third of the setup uncertainty, because the database is timed as the views are
# written and the two differ only by the load tables' interpolation and the model's simplified output load.
# VIEW_TIMING_CASE names a bad case that writes its own slow view.
VIEW_DIR ?= $(VIEWS)
VIEW_SDC ?= constraints/func.sdc
VIEW_TIMING_TOLERANCE ?= 10
VIEW_TIMING_CORNERS ?= slow typical fast
VIEW_TIMING_CASE ?=
VIEW_LIBERTY_DIR = $(if $(VIEW_TIMING_CASE),$(CHECK_DIR),$(VIEW_DIR))

.PHONY: check-view-timing
check-view-timing:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/view_timing_*.txt $(if $(VIEW_TIMING_CASE),$(CHECK_DIR)/vbe_slow.lib)
	@$(VERDICT) view-timing $(CHECK_DIR)/view_timing.log bash -c "\
	  $(if $(VIEW_TIMING_CASE),$(CHECK_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/$(VIEW_TIMING_CASE) \
	    RUN_LOG_NAME_STEM=case_view_timing FINAL_DB=$(abspath $(FINAL_DB)) FINAL_SPEF=$(abspath $(FINAL_SPEF)) \
	    CASE_OUT=$(abspath $(CHECK_DIR))/vbe_slow.lib &&) \
	  for corner in $(VIEW_TIMING_CORNERS); do \
	    $(CHECK_ORFS) CORNERS=\$$corner RUN_SCRIPT=$(CURDIR)/flow/check/view_timing.tcl \
	      RUN_LOG_NAME_STEM=check_view_timing_\$$corner FINAL_DB=$(abspath $(FINAL_DB)) \
	      FINAL_SPEF=$(abspath $(FINAL_SPEF)) VIEW_SDC=$(abspath $(VIEW_SDC)) \
	      VIEW_LIBERTY=$(abspath $(VIEW_LIBERTY_DIR))/vbe_\$$corner.lib \
	      VIEW_TABLE=$(abspath $(CHECK_DIR))/view_timing_\$$corner.txt || exit 1; \
	  done && \
	  tclsh flow/check/view_timing.tcl $(VIEW_TIMING_TOLERANCE) \
	    $(foreach corner,$(VIEW_TIMING_CORNERS),$(CHECK_DIR)/view_timing_$(corner).txt)"
