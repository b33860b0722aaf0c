FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

FLOW_BUILD := build/flow
TECH_BUILD := build/tech
FLOW_CONFIG := flow/config.mk
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/vbe/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/vbe/base
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/vbe/base
FLOW_CHECKS := $(FLOW_BUILD)/checks
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) WORK_HOME=$(CURDIR)/$(FLOW_BUILD) TECH_DIR=$(CURDIR)/$(TECH_BUILD)
KIT := $(FLOW_HOME)/platforms/asap7

# Each stage hashes only the settings it reads, the part of flow/config.mk before the first stage section and its own
# section, so that a changed clock tree setting reruns the flow from the clock tree on.
STAGE_SECTIONS := synthesis|floorplan|placement|clock tree|routing|eco|final
stage_settings = mkdir -p $(FLOW_BUILD)/settings && awk -v section='$(1)' -v names='$(STAGE_SECTIONS)' \
  'BEGIN { split(names, list, "|"); for (i in list) known[list[i]] = 1 } \
   /^\# / && (substr($$0, 3) in known) { current = substr($$0, 3) } \
   current == "" || current == section' $(FLOW_CONFIG) > $(FLOW_BUILD)/settings/$(2).mk

# inputs of each stage, including the stamp of the stage before
TECH_INPUTS = flow/tech/generate.tcl flow/tech/rc_fit.txt flow/tech/margins.txt $(KIT)/config.mk $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules \
  $(KIT)/lef/asap7_tech_1x_201209.lef $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
SYNTH_INPUTS = $(FLOW_BUILD)/tech.stamp $(addprefix $(TECH_BUILD)/,dont_use.txt scan_map.txt clock_cells.tcl rc.tcl margins.tcl) \
  $(FLOW_BUILD)/settings/synth.mk $(sort $(wildcard rtl/*.sv)) constraints/func.sdc flow/scripts/synth.tcl flow/scripts/scan.tcl
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.stamp $(FLOW_BUILD)/settings/floorplan.mk \
  flow/scripts/floorplan.tcl flow/scripts/pins.tcl flow/scripts/macros.tcl flow/scripts/pdn.tcl
PLACE_INPUTS = $(FLOW_BUILD)/floorplan.stamp $(FLOW_BUILD)/settings/place.mk flow/scripts/detail_place.tcl \
  $(wildcard flow/scripts/scan_stitch.tcl)
CTS_INPUTS = $(FLOW_BUILD)/place.stamp $(FLOW_BUILD)/settings/cts.mk constraints/func.sdc \
  flow/scripts/clock_tree_prepare.tcl flow/scripts/clock_tree_repair.tcl flow/scripts/scan_restitch.tcl
GRT_INPUTS = $(FLOW_BUILD)/cts.stamp $(FLOW_BUILD)/settings/route.mk \
  flow/scripts/global_route_prepare.tcl flow/scripts/global_route_finish.tcl $(wildcard flow/scripts/global_route_slack.tcl)
ROUTE_INPUTS = $(FLOW_BUILD)/grt.stamp $(FLOW_BUILD)/settings/route.mk flow/check/global_route.tcl flow/check/global_route.py
ECO_INPUTS = $(FLOW_BUILD)/route.stamp $(FLOW_BUILD)/settings/route.mk $(FLOW_BUILD)/settings/eco.mk flow/scripts/route_extract.tcl \
  flow/scripts/route_eco.tcl flow/scripts/useful_skew.tcl flow/scripts/route_eco_shift.tcl flow/scripts/route_eco_route.tcl \
  constraints/shift.sdc
FINAL_INPUTS = $(FLOW_BUILD)/eco.stamp $(FLOW_BUILD)/settings/final.mk \
  flow/scripts/final_prepare.tcl flow/scripts/final_timing.tcl

# stage NAME, INPUTS, OUTPUT, COMMAND
# COMMAND runs unless the stamp matches the inputs' hash and OUTPUT exists.
define flow_stage
	@mkdir -p $(FLOW_BUILD)
	@sums=$$(sha256sum $(2)) || exit 1; \
	hash=$$(echo "$$sums" | sha256sum | cut -d' ' -f1); \
	if [ -f $(3) ] && [ "$$(cat $(FLOW_BUILD)/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_BUILD)/$(1).stamp; \
	  start=$$(date +%s); \
	  $(4) || exit 1; \
	  echo "$(1) $$(( $$(date +%s) - start )) s at $(NUM_CORES) threads" >> $(FLOW_BUILD)/stage_times.txt; \
	  echo $$hash > $(FLOW_BUILD)/$(1).stamp; \
	fi
endef

.PHONY: tech synth floorplan place cts grt route eco final flow-image flow-image-route flow-congestion flow-check flow-ci \
  views signoff

tech:
	$(call flow_stage,tech,$(TECH_INPUTS),$(TECH_BUILD)/rc.tcl,FLOW_HOME=$(FLOW_HOME) tclsh flow/tech/generate.tcl $(TECH_BUILD))

synth: tech
	@$(call stage_settings,synthesis,synth)
	$(call flow_stage,synth,$(SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,$(ORFS) clean_synth && $(ORFS) synth)

floorplan: synth
	@$(call stage_settings,floorplan,floorplan)
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,$(ORFS) do-floorplan)

place: floorplan
	@$(call stage_settings,placement,place)
	$(call flow_stage,place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,$(ORFS) do-place)

cts: place
	@$(call stage_settings,clock tree,cts)
	$(call flow_stage,cts,$(CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,$(ORFS) do-cts)

# Global routing stops on any overflow, so detailed routing starts only from a routing without it.
grt: cts
	@$(call stage_settings,routing,route)
	$(call flow_stage,grt,$(GRT_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,$(ORFS) do-5_1_grt)

# Detailed routing starts only where the global route passes its gate (check-global-route).
route: grt
	@$(call stage_settings,routing,route)
	$(call flow_stage,route,$(ROUTE_INPUTS),$(FLOW_RESULTS)/5_2_route_drt.odb,\
	  $(MAKE) --no-print-directory check-global-route CHECK_DIR=$(FLOW_CHECKS)/global_route && \
	  $(ORFS) do-5_2_route && cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_drt.odb)

# route ECO on the extracted routed database
# It reads the router's copy and writes 5_2_route.odb, which the final stage reads.
eco: route
	@$(call stage_settings,eco,eco)
	$(call flow_stage,eco,$(ECO_INPUTS),$(FLOW_RESULTS)/5_2_route_eco.spef,\
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_extract.tcl RUN_LOG_NAME_STEM=5_2_route_extract && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco_shift.tcl RUN_LOG_NAME_STEM=5_2_route_eco_shift && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco_route.tcl RUN_LOG_NAME_STEM=5_2_route_eco_route)

# fill, the final report with extraction, and the GDS
final: eco
	@$(call stage_settings,final,final)
	$(call flow_stage,final,$(FINAL_INPUTS),$(FLOW_RESULTS)/6_final.gds,\
	  $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)

# picture of the placed design
flow-image: place
	IMAGE_DB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb IMAGE_FILE=$(CURDIR)/$(FLOW_BUILD)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(NUM_CORES) flow/scripts/image.tcl > $(FLOW_BUILD)/image.log 2>&1 \
	  || { cat $(FLOW_BUILD)/image.log; exit 1; }
	test -s $(FLOW_BUILD)/place.png

# picture of the routed design
flow-image-route: final
	IMAGE_DB=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb IMAGE_FILE=$(CURDIR)/$(FLOW_BUILD)/route.png IMAGE_ROUTES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(NUM_CORES) flow/scripts/image.tcl \
	  > $(FLOW_BUILD)/image_route.log 2>&1 || { cat $(FLOW_BUILD)/image_route.log; exit 1; }
	test -s $(FLOW_BUILD)/route.png

# global-route congestion around the tag-bank pairs: a heat map, its gcells and the router's congestion table
flow-congestion: grt
	@mkdir -p $(FLOW_BUILD)/congestion
	CONGESTION_DB=$(CURDIR)/$(FLOW_RESULTS)/5_1_grt.odb CONGESTION_DIR=$(CURDIR)/$(FLOW_BUILD)/congestion \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(NUM_CORES) flow/scripts/congestion.tcl \
	  > $(FLOW_BUILD)/congestion/congestion.log 2>&1 || { cat $(FLOW_BUILD)/congestion/congestion.log; exit 1; }
	sed -n '/Final congestion report/,/^Total/p' $(FLOW_LOGS)/5_1_grt.log \
	  > $(FLOW_BUILD)/congestion/router_table.txt
	test -s $(FLOW_BUILD)/congestion/router_table.txt
	test -s $(FLOW_BUILD)/congestion/tag_banks.png
	test -s $(FLOW_BUILD)/congestion/tag_banks.txt

# floorplan and scan targets on the detailed placement or FLOORPLAN_DB
FLOORPLAN_CASES = $(wildcard tests/cases/floorplan_*.tcl)
FLOORPLAN_DB ?= $(FLOW_RESULTS)/3_place.odb
flow-check: $(if $(filter $(FLOW_RESULTS)/3_place.odb,$(FLOORPLAN_DB)),place)
	@mkdir -p $(FLOW_CHECKS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check/floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(abspath $(FLOORPLAN_DB)) > $(FLOW_CHECKS)/floorplan.log 2>&1 \
	  || { cat $(FLOW_CHECKS)/floorplan.log; exit 1; }
	grep -q '^FLOORPLAN CHECK PASS$$' $(FLOW_CHECKS)/floorplan.log
	@test -n "$(FLOORPLAN_CASES)" || { echo "no floorplan cases in tests/cases"; exit 1; }
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$case states no expected failure"; exit 1; }; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/$$case RUN_LOG_NAME_STEM=$$name \
	    CHECK_DB=$(abspath $(FLOORPLAN_DB)) CASE_DB=$(CURDIR)/$(FLOW_CHECKS)/$$name.odb \
	    > $(FLOW_CHECKS)/$$name.make.log 2>&1 || { cat $(FLOW_CHECKS)/$$name.make.log; exit 1; }; \
	  if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check/floorplan.tcl RUN_LOG_NAME_STEM=check_$$name \
	    CHECK_DB=$(CURDIR)/$(FLOW_CHECKS)/$$name.odb > $(FLOW_CHECKS)/$$name.log 2>&1; then \
	    echo "$$name: the floorplan check passed a bad database"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$expect" $(FLOW_CHECKS)/$$name.log || { echo "$$name: no 'FAIL $$expect' line"; \
	    cat $(FLOW_CHECKS)/$$name.log; exit 1; }; \
	  echo "$$name: failed as expected ($$expect)"; \
	done

# CI stops at global placement, whose hook has stitched the chains, and leaves resizing and detailed placement to make
# place. The stamp covers the placement stage's inputs, so that a second run reuses the global placement.
.PHONY: flow-ci-place
flow-ci-place: floorplan
	@$(call stage_settings,placement,place)
	$(call flow_stage,global_place,$(PLACE_INPUTS),$(FLOW_RESULTS)/3_3_place_gp.odb,\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# gate for every landing
# Its judge must first reject a report with a constraint that matches nothing. The gate and the floorplan check judge a
# copy of the global placement legalised by detailed_placement and the detailed placement hook, because
# check_placement and the halo check need every cell on a site with its supplies connected.
CI_DB := $(FLOW_CHECKS)/ci_place.odb
# The cell-set check reads the scripts of the stages that CI runs, up to the global placement.
CI_CELL_SET_SCRIPTS := $(addprefix flow/scripts/,synth.tcl scan.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl \
  scan_stitch.tcl detail_place.tcl) flow/config.mk
CI_THREADS ?= 2
flow-ci: flow-ci-place
	@if tclsh flow/check/ci_report.tcl tests/cases/ci_report_unmatched.log; then \
	  echo "ci_report passed a report with an unmatched constraint"; exit 1; fi
	@mkdir -p $(FLOW_CHECKS)
	@rm -f $(CI_DB)
	@printf '%s\n' 'source $$::env(SCRIPTS_DIR)/load.tcl' 'load_design 3_3_place_gp.odb 2_floorplan.sdc' \
	  detailed_placement 'source $$::env(POST_DETAIL_PLACE_TCL)' 'write_db $(CURDIR)/$(CI_DB)' > $(FLOW_CHECKS)/ci_place.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(FLOW_CHECKS)/ci_place.tcl RUN_LOG_NAME_STEM=ci_place \
	  > $(FLOW_CHECKS)/ci_place.log 2>&1 && test -f $(CI_DB) || { cat $(FLOW_CHECKS)/ci_place.log; exit 1; }
	@$(MAKE) --no-print-directory check-cell-set CELL_SET_DBS=$(CI_DB) CELL_SET_SCRIPTS="$(CI_CELL_SET_SCRIPTS)" \
	  CHECK_DIR=$(FLOW_CHECKS)/cell_set
	@$(MAKE) --no-print-directory cell-set-cases CELL_SET_CASE_DB=$(CI_DB)
	@$(MAKE) --no-print-directory flow-check FLOORPLAN_DB=$(CI_DB) > $(FLOW_CHECKS)/flow_check.log 2>&1 & floorplan=$$!; \
	for mode in func shift; do \
	  $(ORFS) NUM_CORES=$(CI_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/check/ci.tcl RUN_LOG_NAME_STEM=ci_$$mode \
	    CHECK_MODE=$$mode CHECK_DB=$(CURDIR)/$(CI_DB) > $(FLOW_CHECKS)/ci_$$mode.log 2>&1 & \
	  eval "job_$$mode=$$!"; \
	done; \
	failed=0; \
	for mode in func shift; do \
	  if eval "wait \$$job_$$mode"; then \
	    tclsh flow/check/ci_report.tcl $(FLOW_CHECKS)/ci_$$mode.log || failed=1; \
	  else \
	    cat $(FLOW_CHECKS)/ci_$$mode.log; failed=1; \
	  fi; \
	done; \
	wait $$floorplan || failed=1; \
	cat $(FLOW_CHECKS)/flow_check.log; \
	exit $$failed

# hand-off views from the final database, each timing view in a session of its own corner
# VIEWS_FROM names the build folder of a finished run to take them from instead, which is read and never rebuilt. The
# run's correlation and margin logs go with the views and must be newer than its final database.
VIEWS := build/views
VIEWS_FROM ?=
VIEWS_RUN := $(abspath $(or $(VIEWS_FROM),build))
VIEWS_RESULTS := $(VIEWS_RUN)/flow/results/asap7/vbe/base
VIEWS_TECH := dont_use.txt scan_map.txt clock_cells.tcl rc.tcl margins.tcl
VIEWS_CHECKS := rc_correlation.log stage_margins.log
views: $(if $(VIEWS_FROM),,final)
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)/setup
	@for view in lib:slow:func lib:fast:func lib:typical:func lef:slow:func sdc:slow:func sdc:slow:shift; do \
	  set -- $$(echo $$view | tr : ' '); kind=$$1; corner=$$2; mode=$$3; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$${kind}_$${corner}_$$mode \
	    RESULTS_DIR=$(VIEWS_RESULTS) TECH_DIR=$(VIEWS_RUN)/tech \
	    VIEW=$$kind VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEWS_DIR=$(CURDIR)/$(VIEWS) > /dev/null 2>&1 \
	    || { echo "view $$view failed: $(FLOW_LOGS)/views_$${kind}_$${corner}_$$mode.log"; exit 1; }; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/vbe.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS)/vbe.v
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/vbe.spef
	@for file in vbe.gds vbe.lef vbe_pins.csv vbe_slow.lib vbe_fast.lib vbe_typical.lib vbe.v vbe.spef vbe_func.sdc \
	  vbe_shift.sdc; do \
	  test -s $(VIEWS)/$$file || { echo "view $$file is missing or empty"; exit 1; }; \
	done
	@grep -q 'LAYER M8' $(VIEWS)/vbe.lef || { echo "vbe.lef has no M8 supply pins"; exit 1; }
	@for file in $(VIEWS_TECH); do \
	  test -s $(VIEWS_RUN)/tech/$$file || { echo "technology file $(VIEWS_RUN)/tech/$$file is missing"; exit 1; }; \
	  cp -p $(VIEWS_RUN)/tech/$$file $(VIEWS)/setup/; \
	done
	@for file in $(VIEWS_CHECKS); do \
	  test -s $(VIEWS_RUN)/checks/$$file || { echo "$(VIEWS_RUN)/checks/$$file is missing: run its check first"; exit 1; }; \
	  test $(VIEWS_RUN)/checks/$$file -nt $(VIEWS_RESULTS)/6_final.odb \
	    || { echo "$(VIEWS_RUN)/checks/$$file is older than the final database"; exit 1; }; \
	  cp -p $(VIEWS_RUN)/checks/$$file $(VIEWS)/setup/; \
	done
	cd $(VIEWS) && sha256sum vbe* setup/* > SHA256SUMS

# the project's own sign-off scripts
OWN_CHECKS = $(OWN_CHECK_TARGETS) check-scan-shift flow-check

# SIGNOFF_FLAGS passes flags to the sign-off run, such as --record for the closing run.
SIGNOFF_FLAGS ?=

# Every step runs even when an earlier one failed, so that one run lists everything open. The checks and views read
# only the flow's results and run beside the sign-off run, the checks first, because the views carry their logs.
signoff:
	@mkdir -p build/signoff
	@rm -f build/signoff/verdicts.txt
	@record() { echo "$$1 $$2" >> build/signoff/verdicts.txt; }; \
	if $(MAKE) --no-print-directory final > build/signoff/flow.log 2>&1; then record PASS flow; \
	  else record FAIL "flow (build/signoff/flow.log)"; fi; \
	( for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1; then record PASS $$check; \
	    else record FAIL "$$check (build/signoff/$$check.log)"; fi; \
	  done; \
	  if $(MAKE) --no-print-directory views > build/signoff/views.log 2>&1; then record PASS views; \
	    else record FAIL "views (build/signoff/views.log)"; fi; \
	  if $(MAKE) --no-print-directory check-view-timing > build/signoff/check-view-timing.log 2>&1; then \
	    record PASS check-view-timing; else record FAIL "check-view-timing (build/signoff/check-view-timing.log)"; fi ) & \
	start=$$(date +%s); \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(NUM_CORES) $(SIGNOFF_FLAGS) > build/signoff/full.log 2>&1; \
	echo "signoff $$(( $$(date +%s) - start )) s at $(NUM_CORES) threads" >> $(FLOW_BUILD)/stage_times.txt; \
	verdict=$$(tail -n 1 build/signoff/full.log); \
	case "$$verdict" in "SIGNOFF PASS"*) record PASS "signoff: $$verdict";; \
	  *) record FAIL "signoff: $$verdict (build/signoff/full.log)";; esac; \
	if $(MAKE) --no-print-directory check-ir-share > build/signoff/check-ir-share.log 2>&1; then record PASS check-ir-share; \
	  else record FAIL "check-ir-share (build/signoff/check-ir-share.log)"; fi; \
	wait
	@cat build/signoff/verdicts.txt
	@! grep -q '^FAIL' build/signoff/verdicts.txt
