# ============================================================================
# eco.mk
# ECO revision built on the routed base
# ============================================================================

ECO_DIR         = $(WORK_HOME)/eco
ECO_RESULTS     = $(WORK_HOME)/results/ihp-sg13g2/mtf_core/eco
ECO_FINAL       = $(ECO_RESULTS)/6_final
ECO_SDC         = $(ECO_DIR)/mtf_core_func.sdc $(ECO_DIR)/mtf_core_shift.sdc
ECO_ORFS        = $(ORFS) FLOW_VARIANT=eco
ECO_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
ECO_SIGNOFF     = signoff run signoff/mtf_core_eco.toml $(SIGNOFF_FLAGS) $(if $(ECO_SIGNOFF_JOBS),-j $(ECO_SIGNOFF_JOBS))
BASE_PARASITICS ?= $(abspath $(SIGNOFF_OUT_base))/parasitics

.PHONY: eco eco-sdc eco-check eco-check-bad signoff-eco

# ----------------------------------------------------------------------------
# Constraints: the base's SDC with the ECO patch
# ----------------------------------------------------------------------------

eco-sdc: $(ECO_SDC)

$(ECO_SDC) &: constraints/mtf_core_func.sdc constraints/mtf_core_shift.sdc eco/constraints.patch
	mkdir -p $(ECO_DIR)
	cp constraints/mtf_core_func.sdc constraints/mtf_core_shift.sdc $(ECO_DIR)/
	patch -p2 -N --no-backup-if-mismatch -d $(ECO_DIR) < eco/constraints.patch

# ----------------------------------------------------------------------------
# ECO database and GDS
# ----------------------------------------------------------------------------

# The base is built by the flow's own targets and is never rewritten here.
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(ECO_SDC) eco/mtf_core_eco.tcl flow/routed_repair.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/mtf_core_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  BASE_DATABASE=$(RESULTS)/6_final.odb ECO_SDC=$(firstword $(ECO_SDC)) \
	  BASE_PARASITICS=$(BASE_PARASITICS) PROJECT_DIR=$(CURDIR)

# The final report extracts the ECO database and writes its netlist, DEF
# and SPEF. The constraints written by the ECO are its final SDC.
$(ECO_FINAL).gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_FINAL).sdc

eco: $(ECO_FINAL).gds

# ----------------------------------------------------------------------------
# Own checks of the ECO
# ----------------------------------------------------------------------------

eco_measure = DATABASE=$(1) SPEF=$(ECO_FINAL).spef PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
              openroad -no_splash -exit -threads $(NUM_CORES)
ECO_POWER   = $(WORK_HOME)/power_eco
ECO_DAMAGED = $(WORK_HOME)/damaged_eco
ECO_IDLE    = NETLIST=$(ECO_FINAL).v SPEF=$(ECO_FINAL).spef PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
              WORKLOAD_ACTIVITY=$(ECO_POWER)/workload.saif sta -no_splash -exit scripts/idle_power.tcl

# Every script runs, and the target fails if any of them fails.
eco-check:
	status=0; \
	BASE_DATABASE=$(FINAL).odb $(call eco_measure,$(ECO_FINAL).odb) scripts/eco_budget.tcl || status=1; \
	for check in utilization hold_share reset_paths; do \
	  $(call eco_measure,$(ECO_FINAL).odb) scripts/$$check.tcl || status=1; \
	done; \
	scripts/power_activity.sh $(ECO_FINAL).v $(ECO_POWER) || status=1; \
	mkdir -p $(dir $(IDLE_POWER_LOG_eco)); \
	IDLE_ACTIVITY=$(ECO_POWER)/idle.saif $(ECO_IDLE) > $(IDLE_POWER_LOG_eco) 2>&1 || status=1; \
	cat $(IDLE_POWER_LOG_eco); \
	exit $$status

# Each check must fail on a bad input, with its own figure. The budget
# check gets copies of the ECO database with 5% more buffers, 5% of the
# cells moved by a site, and one flop more. Utilization gets a copy without
# every second cell, the hold-buffer share one with a tenth of the cell area
# renamed as hold buffers, and idle power the workload's activity as idle.
define eco_expect_failure
	if $(2) >$(ECO_DAMAGED)/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	elif grep -q "$(3)" $(ECO_DAMAGED)/$(1).log; then \
	  echo "$(1): failed on the bad input, as it must"; \
	else \
	  echo "$(1): failed without its figure, see $(ECO_DAMAGED)/$(1).log"; exit 1; \
	fi
endef

eco-check-bad:
	mkdir -p $(ECO_DAMAGED)
	for mode in added moved flop; do \
	  MODE=$$mode DATABASE=$(ECO_FINAL).odb DAMAGED_DIR=$(ECO_DAMAGED) PROJECT_DIR=$(CURDIR) \
	    openroad -no_splash -exit -threads $(NUM_CORES) scripts/eco_damage.tcl || exit 1; \
	done
	for mode in utilization hold_share; do \
	  MODE=$$mode DATABASE=$(ECO_FINAL).odb DAMAGED_DIR=$(ECO_DAMAGED) PROJECT_DIR=$(CURDIR) \
	    openroad -no_splash -exit -threads $(NUM_CORES) scripts/damage_database.tcl || exit 1; \
	done
	$(call eco_expect_failure,eco_budget_added,BASE_DATABASE=$(FINAL).odb $(call eco_measure,$(ECO_DAMAGED)/damaged_eco_added.odb) scripts/eco_budget.tcl,FAIL eco_budget: added:)
	$(call eco_expect_failure,eco_budget_moved,BASE_DATABASE=$(FINAL).odb $(call eco_measure,$(ECO_DAMAGED)/damaged_eco_moved.odb) scripts/eco_budget.tcl,FAIL eco_budget: moved:)
	$(call eco_expect_failure,eco_budget_flop,BASE_DATABASE=$(FINAL).odb $(call eco_measure,$(ECO_DAMAGED)/damaged_eco_flop.odb) scripts/eco_budget.tcl,FAIL eco_budget: flops:)
	$(call eco_expect_failure,utilization,$(call eco_measure,$(ECO_DAMAGED)/damaged_utilization.odb) scripts/utilization.tcl,FAIL utilization: .* of the core)
	$(call eco_expect_failure,hold_share,$(call eco_measure,$(ECO_DAMAGED)/damaged_hold_share.odb) scripts/hold_share.tcl,FAIL hold_share: .* in hold buffers)
	$(call eco_expect_failure,idle_power,IDLE_ACTIVITY=$(ECO_POWER)/workload.saif $(ECO_IDLE),FAIL idle_power: idle cells)

# ----------------------------------------------------------------------------
# Sign-off of the ECO revision
# ----------------------------------------------------------------------------

# Reads the base's sign-off parasitics where they are newer than the base,
# and extracts the base itself otherwise (BASE_PARASITICS=none).
signoff-eco:
	$(MAKE) --no-print-directory eco
	$(ECO_SIGNOFF) --out $(SIGNOFF_OUT_eco); \
	status=$$?; \
	$(MAKE) --no-print-directory handoff-eco || status=1; \
	$(MAKE) --no-print-directory eco-check || status=1; \
	exit $$status
