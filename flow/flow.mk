# ==============================================================================
# flow.mk : synthesis and placement stages of kindula_ddc
# ==============================================================================

FLOW_BUILD     ?= build/flow
FLOW_CORES     ?= 8
# A speed grade gives its own synthesis settings, functional SDC and file of
# stage settings, which its make exports to the stages.
FLOW_CONFIG    ?= flow/config.mk
FUNC_SDC       ?= constraints/func.sdc
SHIFT_SDC      ?= constraints/shift.sdc
FLOW_SETTINGS  ?=
OPENROAD       ?= openroad
ORFS_WORK      := $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS   := $(ORFS_WORK)/results/asap7/kindula_ddc/base
FLOW_RTL       := $(wildcard $(if $(RTL_FILES),$(RTL_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)))

# DFFHQx4 and DFFLQx4 have no scan twin, and RVT serves only the clock gates
# that the RTL instantiates. The platform assigns DONT_USE_CELLS after the
# design configuration, so the list is given on the command line.
FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R

ORFS_MAKE       = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
                  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_CORES) \
                  DONT_USE_CELLS="$(FLOW_DONT_USE)" $(if $(RTL_FILES),RTL_FILES="$(RTL_FILES)")

# A constraint that matches nothing shows as an STA warning in the log.
UNMATCHED      := \[WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found

define unmatched_constraints
	@! grep -E "$(UNMATCHED)" $(1) || { echo "$(1): a constraint matches nothing"; exit 1; }
endef

# Each stage reads the previous stage's database and writes its own.
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/$(2).tcl \
	  > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
	$(call unmatched_constraints,$(FLOW_BUILD)/logs/$(1).log)
endef

.PHONY: FORCE synth floorplan place congestion ci-flow ci-flow-fails check-floorplan check-floorplan-fails check-chains-fails clean-flow

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(FLOW_BUILD)/1_synth.v

# The barred cells are kept in a file that changes only with the list, so
# that synthesis reruns when the list does.
$(FLOW_BUILD)/synth_dont_use.txt: FORCE
	@mkdir -p $(FLOW_BUILD)
	@echo '$(FLOW_DONT_USE)' | cmp -s - $@ || echo '$(FLOW_DONT_USE)' > $@

$(FLOW_BUILD)/1_synth.v: $(FLOW_RTL) flow/config.mk $(FLOW_CONFIG) $(FLOW_BUILD)/synth_dont_use.txt
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	rm -rf $(ORFS_WORK)
	$(ORFS_MAKE) synth > $(FLOW_BUILD)/logs/1_synth.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/kindula_ddc/base/synth_stat.txt $(FLOW_BUILD)/reports/1_synth_stat.txt

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
floorplan: $(FLOW_BUILD)/2_6_scan.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/load.tcl $(FLOW_SETTINGS)
	$(call run_stage,2_1_floorplan,floorplan)

$(FLOW_BUILD)/2_2_pins.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/pins.tcl
	$(call run_stage,2_2_pins,pins)

$(FLOW_BUILD)/2_3_macros.odb: $(FLOW_BUILD)/2_2_pins.odb flow/macros.tcl
	$(call run_stage,2_3_macros,macros)

$(FLOW_BUILD)/2_4_tapcell.odb: $(FLOW_BUILD)/2_3_macros.odb flow/tapcell.tcl
	$(call run_stage,2_4_tapcell,tapcell)

$(FLOW_BUILD)/2_5_pdn.odb: $(FLOW_BUILD)/2_4_tapcell.odb flow/pdn.tcl
	$(call run_stage,2_5_pdn,pdn)

$(FLOW_BUILD)/2_6_scan.odb: $(FLOW_BUILD)/2_5_pdn.odb flow/scan.tcl
	$(call run_stage,2_6_scan,scan)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
place: $(FLOW_BUILD)/3_3_detail_place.odb

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_6_scan.odb flow/global_place.tcl $(FUNC_SDC)
	$(call run_stage,3_1_global_place,global_place)

$(FLOW_BUILD)/3_2_repair.odb: $(FLOW_BUILD)/3_1_global_place.odb flow/repair.tcl
	$(call run_stage,3_2_repair,repair)

$(FLOW_BUILD)/3_3_detail_place.odb: $(FLOW_BUILD)/3_2_repair.odb flow/detail_place.tcl flow/report.tcl
	$(call run_stage,3_3_detail_place,detail_place)

# Global routing of the placed design, for its overflow only.
congestion: $(FLOW_BUILD)/3_3_detail_place.odb
	$(call run_stage,3_4_congestion,congestion)
	@grep -E "GRT-0096|Total|overflow" $(FLOW_BUILD)/logs/3_4_congestion.log | tail -n 12

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# CI runs the flow through global placement, then the constraint, supply and
# floorplan checks.
ci-flow: $(FLOW_BUILD)/3_1_global_place.odb
	FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) CHECK_STAGE=3_1_global_place.odb CHECK_SDC=$(FUNC_SDC) \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/ci_checks.tcl > $(FLOW_BUILD)/logs/ci_checks.log 2>&1 \
	  || { grep "^ci:" $(FLOW_BUILD)/logs/ci_checks.log; tail -n 5 $(FLOW_BUILD)/logs/ci_checks.log; exit 1; }
	$(call unmatched_constraints,$(FLOW_BUILD)/logs/ci_checks.log)
	FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) CHECK_DB=$(FLOW_BUILD)/3_1_global_place.odb \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1 \
	  || { grep -E "^(FAIL|Error)" $(FLOW_BUILD)/logs/check_floorplan.log; exit 1; }
	@grep -E "^(PASS|FAIL|info)" $(FLOW_BUILD)/logs/check_floorplan.log

# The CI checks must reject each constraint fault in tests/cases, added to the
# functional SDC, and a cell whose supply pin is cut.
CI_SDC_FAULTS := sdc_unconstrained sdc_unmatched

ci-flow-fails: $(FLOW_BUILD)/3_1_global_place.odb
	@mkdir -p $(FLOW_BUILD)/faults
	@for fault in $(CI_SDC_FAULTS); do \
	  cat $(FUNC_SDC) tests/cases/$$fault.tcl > $(FLOW_BUILD)/faults/$$fault.sdc; \
	  if FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) CHECK_STAGE=3_1_global_place.odb CHECK_SDC=$(FLOW_BUILD)/faults/$$fault.sdc \
	     $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/ci_checks.tcl > $(FLOW_BUILD)/faults/$$fault.log 2>&1 \
	     && ! grep -qE "$(UNMATCHED)" $(FLOW_BUILD)/faults/$$fault.log; then \
	    echo "ci checks passed the fault $$fault"; exit 1; \
	  fi; \
	  echo "fault $$fault: $$(grep -m1 -E "^ci:|not found" $(FLOW_BUILD)/faults/$$fault.log)"; \
	done
	@CHECK_DB=$(FLOW_BUILD)/3_1_global_place.odb CHECK_FAULT=supply_open FAULT_DB=$(FLOW_BUILD)/faults/supply_open.odb \
	  $(OPENROAD) -exit -no_init tests/cases/floorplan_faults.tcl > $(FLOW_BUILD)/faults/supply_open.log 2>&1 \
	  || { echo "fault supply_open could not be made"; exit 1; }
	@if FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) CHECK_STAGE=faults/supply_open.odb CHECK_SDC=$(FUNC_SDC) \
	   $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/ci_checks.tcl >> $(FLOW_BUILD)/faults/supply_open.log 2>&1; then \
	  echo "ci checks passed the fault supply_open"; exit 1; \
	fi
	@echo "fault supply_open: $$(grep -m1 '^ci:' $(FLOW_BUILD)/faults/supply_open.log)"

check-floorplan: $(FLOW_BUILD)/3_3_detail_place.odb
	FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) CHECK_DB=$(FLOW_BUILD)/3_3_detail_place.odb \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) scripts/check_floorplan.tcl

# The check must reject each fault that tests/cases/floorplan_faults.tcl puts
# into a scratch copy of the placed database.
FLOORPLAN_FAULTS := macro_orient macro_edge keepout pin_order pin_side signal_layer slvt_share plain_flop

check-floorplan-fails: $(FLOW_BUILD)/3_1_global_place.odb
	@mkdir -p $(FLOW_BUILD)/faults
	@for fault in $(FLOORPLAN_FAULTS); do \
	  CHECK_DB=$(FLOW_BUILD)/3_1_global_place.odb CHECK_FAULT=$$fault FAULT_DB=$(FLOW_BUILD)/faults/$$fault.odb \
	    $(OPENROAD) -exit -no_init tests/cases/floorplan_faults.tcl > $(FLOW_BUILD)/faults/$$fault.log 2>&1 \
	    || { echo "fault $$fault could not be made"; exit 1; }; \
	  if FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) CHECK_DB=$(FLOW_BUILD)/faults/$$fault.odb \
	     $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl >> $(FLOW_BUILD)/faults/$$fault.log 2>&1; then \
	    echo "check_floorplan passed the fault $$fault"; exit 1; \
	  fi; \
	  echo "fault $$fault: $$(grep -m1 '^FAIL' $(FLOW_BUILD)/faults/$$fault.log)"; \
	done

# The chain check must reject a broken chain and one that crosses clocks, in
# a scratch copy of the stitched database.
CHAIN_FAULTS := chain_break chain_cross

check-chains-fails: $(FLOW_BUILD)/3_4_scan_stitch.odb
	@mkdir -p $(FLOW_BUILD)/faults
	@for fault in $(CHAIN_FAULTS); do \
	  CHECK_DB=$(FLOW_BUILD)/3_4_scan_stitch.odb CHECK_FAULT=$$fault FAULT_DB=$(FLOW_BUILD)/faults/$$fault.odb \
	    $(OPENROAD) -exit -no_init tests/cases/floorplan_faults.tcl > $(FLOW_BUILD)/faults/$$fault.log 2>&1 \
	    || { echo "fault $$fault could not be made"; exit 1; }; \
	  if FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) CHECK_DB=$(FLOW_BUILD)/faults/$$fault.odb \
	     $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl >> $(FLOW_BUILD)/faults/$$fault.log 2>&1; then \
	    echo "check_floorplan passed the fault $$fault"; exit 1; \
	  fi; \
	  echo "fault $$fault: $$(grep -m1 '^FAIL' $(FLOW_BUILD)/faults/$$fault.log | cut -c1-160)"; \
	done

clean-flow:
	rm -rf $(FLOW_BUILD)
