# ==============================================================================
# grade.mk : the 1,250 MHz grade (kindula_ddc_1250), from synthesis on
# ==============================================================================
# The grade has the function of release 1.1 and the outline, pins, macro row
# and M8/M9 grid of the 1,125 MHz grade. Its sources are the patched copy of
# release 1.1 with the grade's own patches, and it is built by the 1.0 rules
# in a folder of its own, with its own synthesis settings, functional SDC and
# fixed core, which those rules read only from the variables given here.

GRADE_BUILD    ?= build/grade
GRADE_SRC      := $(GRADE_BUILD)/src
GRADE_FLOW     := $(GRADE_BUILD)/flow
GRADE_HANDOFF  := $(GRADE_BUILD)/handoff
GRADE_PATCHES  := $(sort $(wildcard grade/patches/*.patch))
GRADE_SDC      := constraints/grade_1250/func.sdc
GRADE_PERIOD   := 0.800

# The grade's flow settings are read from grade/flow.env by its own rules
# only, so that the 1.0 and ECO rules never see them.
GRADE_SETTINGS ?= grade/flow.env
GRADE_ENV       = set -a && . $(GRADE_SETTINGS) && set +a &&
GRADE_MAKE      = $(GRADE_ENV) $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_FLOW) HANDOFF=$(GRADE_HANDOFF) \
                  VIEWS_CHECK=$(GRADE_BUILD)/views_check FLOW_CONFIG=grade/config.mk FUNC_SDC=$(GRADE_SDC) \
                  FLOW_SETTINGS=$(GRADE_SETTINGS) \
                  RTL_FILES="$(GRADE_SRC)/rtl/*.sv"

.PHONY: grade-src grade-synth grade-layout grade-xcheck grade-scan-sim-final grade-utilization-fails

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The patched copy of release 1.1, with the grade's patches on top. Its case
# generator writes the grade's bench runs at the grade's core period.
grade-src: $(GRADE_SRC)/.patched

$(GRADE_SRC)/.patched: $(ECO_SRC)/.patched $(GRADE_PATCHES)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(GRADE_SRC)/
	mkdir -p $(GRADE_SRC)/tests/cases
	cp $(ECO_SRC)/tests/cases/README.rst $(GRADE_SRC)/tests/cases/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) $(GRADE_SRC)/model/generate_cases.py --core-period-ns $(GRADE_PERIOD) \
	  --out $(GRADE_SRC)/tests/cases > $(GRADE_SRC)/cases.log
	touch $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# Every 1.0 target runs for the grade as grade-TARGET, in the grade's folder:
# grade-synth, grade-place, grade-cts, grade-route, grade-final,
# grade-handoff, grade-check-views, grade-clock-report, grade-loop-report.
grade-synth: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) synth

# The layout and its views in one make, so that a parallel make builds the
# grade's stages once.
grade-layout: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) final handoff

grade-%: $(GRADE_SRC)/.patched FORCE
	$(GRADE_MAKE) $*

# The four-state check and the shift simulation run from the grade's copy.
grade-xcheck: $(GRADE_SRC)/.patched
	$(GRADE_SRC)/tb/four_state/run.sh

grade-scan-sim-final: $(GRADE_SRC)/.patched
	$(GRADE_MAKE) $(GRADE_FLOW)/6_final.odb
	cp $(GRADE_FLOW)/3_4_scan_stitch.chains $(GRADE_FLOW)/6_final.chains
	SCAN_DB=$(abspath $(GRADE_FLOW)/6_final.odb) $(GRADE_SRC)/tb/scan/run.sh

# ------------------------------------------------------------------------------
# Floorplan check of the grade
# ------------------------------------------------------------------------------
# The check must fail on a scratch copy of the synthesized netlist that fills
# more than 56% of the fixed core.
GRADE_FAULT    := $(GRADE_BUILD)/faults

grade-utilization-fails:
	@mkdir -p $(GRADE_FAULT)
	cp $(GRADE_FLOW)/1_synth.v $(GRADE_FAULT)/1_synth.v
	GRADE_FLOW=$(GRADE_FAULT) $(PYTHON) tests/cases/grade_utilization.py
	@if $(GRADE_ENV) FLOW_BUILD=$(GRADE_FAULT) PROJECT_ROOT=$(CURDIR) CHECK_DB=$(GRADE_FLOW)/3_1_global_place.odb \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(GRADE_FAULT)/utilization.log 2>&1; then \
	  echo "check_floorplan passed the fault grade_utilization"; exit 1; \
	fi
	@echo "fault grade_utilization: $$(grep -m1 '^FAIL' $(GRADE_FAULT)/utilization.log)"
