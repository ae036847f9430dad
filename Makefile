# ============================================================================
# Makefile
# Build targets for mtf_core
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME ?= $(CURDIR)/build/mtf_core

export NUM_CORES

RESULTS  = $(WORK_HOME)/results/ihp-sg13g2/mtf_core/base
DATABASE ?= $(firstword $(wildcard $(RESULTS)/3_place.odb) $(RESULTS)/3_3_place_gp.odb)
IMAGE    ?= $(WORK_HOME)/layout.png
ORFS     = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME)

include mk/handoff.mk

.PHONY: synth floorplan place cts route final ci-place check-floorplan check-floorplan-bad layout-image unit-image clean-flow

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

final:
	$(ORFS) finish

# ----------------------------------------------------------------------------
# CI: through global placement, then the placed design's own checks
# ----------------------------------------------------------------------------

# CI places without the timing-driven mode, which took 26 minutes of the
# placement in run 08 against 4 in run 06. The checks that follow judge the
# floorplan, pins and scan, which the mode does not change.
ci-place:
	$(ORFS) synth
	$(ORFS) floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb GPL_TIMING_DRIVEN=0
	for mode in flow func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode \
	    MODE=$$mode DATABASE=$(RESULTS)/3_3_place_gp.odb PROJECT_DIR=$(CURDIR) || exit 1; \
	done
	$(MAKE) --no-print-directory check-floorplan DATABASE=$(RESULTS)/3_3_place_gp.odb

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  DATABASE=$(DATABASE) PROJECT_DIR=$(CURDIR)

# The check must fail on a copy with a window SRAM turned to MX and a hit
# pin moved to the east edge.
check-floorplan-bad:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan_damage.tcl RUN_LOG_NAME_STEM=check_floorplan_damage \
	  DATABASE=$(DATABASE) DAMAGED=$(WORK_HOME)/damaged.odb
	if $(MAKE) --no-print-directory check-floorplan DATABASE=$(WORK_HOME)/damaged.odb; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; \
	else \
	  echo "check_floorplan failed on the damaged floorplan, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Layout picture and clean-up
# ----------------------------------------------------------------------------

layout-image:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/layout_image.tcl RUN_LOG_NAME_STEM=layout_image \
	  DATABASE=$(DATABASE) DEF=$(WORK_HOME)/layout.def
	DEF=$(WORK_HOME)/layout.def IMAGE=$(IMAGE) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  SRAM_LEF=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	  klayout -zz -r flow/layout_image.py

UNIT_IMAGE ?= $(WORK_HOME)/units.png

unit-image:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/unit_image.tcl RUN_LOG_NAME_STEM=unit_image \
	  DATABASE=$(DATABASE) UNIT_BOXES=$(WORK_HOME)/units.txt
	BOXES=$(WORK_HOME)/units.txt IMAGE=$(UNIT_IMAGE) klayout -zz -r flow/unit_image.py

clean-flow:
	rm -rf $(WORK_HOME)

# ----------------------------------------------------------------------------
# Verification and sign-off
# ----------------------------------------------------------------------------

# SIGNOFF_FLAGS reaches both sign-offs, the base's and the ECO's: a release
# run gives SIGNOFF_FLAGS=--release, so that the release bars are applied
# to the very run that the record holds to runs/signoff.csv.
SIGNOFF_JOBS  ?=
SIGNOFF_FLAGS ?=
SIGNOFF = signoff run signoff/mtf_core.toml $(SIGNOFF_FLAGS) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

.PHONY: ci ci-function ci-physical model-check cases reset-x reset-x-bad early signoff

model-check:
	python3 model/test_model.py

cases:
	python3 model/generate_cases.py

ci-function: model-check
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	scripts/reset_x.sh
	$(MAKE) --no-print-directory reset-x-bad
	$(MAKE) --no-print-directory reset-race
	$(MAKE) --no-print-directory reset-race-bad

reset-x:
	scripts/reset_x.sh

# The four-state check must fail on a copy that loses the reset of trk_valid.
reset-x-bad:
	if scripts/reset_x.sh --bad; then \
	  echo "reset_x passed a design without the trk_valid reset"; exit 1; \
	else \
	  echo "reset_x failed on the design without the trk_valid reset, as it must"; \
	fi

.PHONY: reset-race reset-race-bad

# Two copies of the core whose resets fall on either side of a clock edge,
# judged on every mix of their registers that a skewed reset could form
reset-race:
	scripts/reset_race.sh

RACE_BAD   = build/checks/reset_race_bad
RACE_SRAM  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RACE_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The race simulation must fail with a defparam setting the core reset back to asynchronous assertion.
reset-race-bad:
	rm -rf $(RACE_BAD)
	mkdir -p $(RACE_BAD)/runs
	iverilog -g2012 -DFUNCTIONAL -s mtf_core_reset_race_tb -s mtf_core_reset_race_asynchronous \
	  -o $(RACE_BAD)/reset_race.vvp \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  $(RACE_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(RACE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(RACE_CELLS)/sg13g2_stdcell.v $(RACE_CELLS)/sg13g2_udp.v \
	  tests/reset_race/mtf_core_reset_race_tb.sv tests/reset_race/mtf_core_reset_race_asynchronous.sv \
	  >$(RACE_BAD)/compile.log 2>&1 \
	  || { grep -v "sorry:" $(RACE_BAD)/compile.log | head -20; exit 1; }
	python3 tests/reset_race/reset_race.py --vvp $(RACE_BAD)/reset_race.vvp --work $(RACE_BAD)/runs \
	  >$(RACE_BAD)/report.log 2>&1; \
	status=$$?; \
	cat $(RACE_BAD)/report.log; \
	if [ $$status -ne 0 ] && grep "^FAIL reset_race" $(RACE_BAD)/report.log | grep -qv "cannot judge\|findings in"; then \
	  echo "reset_race failed with the core reset asserted asynchronously, as it must"; \
	else \
	  echo "reset_race passed, or could not judge, with the core reset asserted asynchronously"; exit 1; \
	fi

early:
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb

ci-physical:
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan-bad DATABASE=$(RESULTS)/3_3_place_gp.odb

# Function and the flow through global placement run side by side.
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-physical
	@echo "ci: 2 passed, 0 failed"

# ----------------------------------------------------------------------------
# Own measurements on the routed database
# ----------------------------------------------------------------------------

FINAL   = $(RESULTS)/6_final
MEASURE = DATABASE=$(FINAL).odb SPEF=$(FINAL).spef PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
          openroad -no_splash -exit -threads $(NUM_CORES)
POWER   = $(WORK_HOME)/power

.PHONY: measure reset-paths-bad handoff-check signoff-base

# Every script runs, and the target fails if any of them fails.
measure:
	mkdir -p $(dir $(IDLE_POWER_LOG_base))
	status=0; \
	for check in utilization hold_share gate_coverage clock_skew clock_transition reset_paths; do \
	  $(MEASURE) scripts/$$check.tcl || status=1; \
	done; \
	BUILD_DIR=$(WORK_HOME)/checks scripts/scan_shift.sh $(FINAL).odb || status=1; \
	scripts/power_activity.sh $(FINAL).v $(POWER) || status=1; \
	NETLIST=$(FINAL).v SPEF=$(FINAL).spef PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	  IDLE_ACTIVITY=$(POWER)/idle.saif WORKLOAD_ACTIVITY=$(POWER)/workload.saif \
	  sta -no_splash -exit scripts/idle_power.tcl > $(IDLE_POWER_LOG_base) 2>&1 || status=1; \
	cat $(IDLE_POWER_LOG_base); \
	exit $$status

# Clean checkout to GDS, then two branches side by side: the base's
# sign-off, hand-off views and own measurements, and the ECO with its
# sign-off, hand-off views and own checks. The ECO then extracts the base
# itself (BASE_PARASITICS=none), since the base's sign-off is still
# writing its parasitics; on run 06 the two extractions were equal. Of the
# 15 cores, six go to the base's sign-off and eight to the ECO's routing.
# The base's branch ends well before the ECO is routed (runs 16 and 17),
# so the ECO's sign-off takes twelve.
signoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory -j2 -k signoff-base signoff-eco BASE_PARASITICS=none \
	  SIGNOFF_JOBS=6 ECO_SIGNOFF_JOBS=12 NUM_CORES=8

# The reset path check must fail when every path must keep a whole period
# of slack.
reset-paths-bad:
	if MARGIN=8.316 $(MEASURE) scripts/reset_paths.tcl; then \
	  echo "reset_paths passed with a margin of one period"; exit 1; \
	else \
	  echo "reset_paths failed with a margin of one period, as it must"; \
	fi

signoff-base:
	$(SIGNOFF) --out $(SIGNOFF_OUT_base); \
	status=$$?; \
	$(MAKE) --no-print-directory handoff-base || status=1; \
	$(MAKE) --no-print-directory measure || status=1; \
	$(MAKE) --no-print-directory reset-paths-bad || status=1; \
	exit $$status

# Timing summary of a stage: make report-timing DATABASE=... STAGE_SDC=...
report-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_timing_$(notdir $(basename $(DATABASE))) \
	  DATABASE=$(DATABASE) STAGE_SDC=$(STAGE_SDC) PARASITICS=$(or $(PARASITICS),placement)

include mk/eco.mk
