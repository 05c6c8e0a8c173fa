# ==============================================================================
# lp.mk : the low-power build (kindula_ddc_lp), from synthesis on
# ==============================================================================
# The low-power build has the function of release 1.1 in the outline, pins,
# clocks and constraints of release 1.0. Its sources are the patched copy of
# release 1.1 with the power patches of lp/patches applied on top, in a
# folder of its own; it is built by the 1.0 rules in its own folder, with
# the settings of lp/flow.env, which those rules read only from the
# variables given here.

LP_BUILD     ?= build/lp
LP_SRC       := $(LP_BUILD)/src
LP_FLOW      := $(LP_BUILD)/flow
LP_HANDOFF   := $(LP_BUILD)/handoff
LP_CONFIG    := signoff/kindula_ddc_lp.toml
LP_PATCHES   := $(sort $(wildcard lp/patches/*.patch))

LP_SETTINGS  ?= lp/flow.env
LP_ENV        = set -a && for settings in $(LP_SETTINGS); do . ./$$settings || exit 1; done && set +a &&
LP_MAKE       = $(LP_ENV) $(MAKE) --no-print-directory FLOW_BUILD=$(LP_FLOW) HANDOFF=$(LP_HANDOFF) \
                VIEWS_CHECK=$(LP_BUILD)/views_check FLOW_SETTINGS="$(LP_SETTINGS)" \
                RTL_FILES="$(LP_SRC)/rtl/*.sv"

.PHONY: lp-src lp-layout lp-scan-sim-final lp-top-clock lp-xcheck lp-macro-gate-fails lp-lef-check \
        lp-lef-check-fails lp-gate-assertion lp-gate-closing lp-gate-closing-fails lp-power-breakdown

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The patched copy of release 1.1, with its cases, is copied and the power
# patches are applied to the copy. The 1.1 copy itself is never touched.
lp-src: $(LP_SRC)/.patched

$(LP_SRC)/.patched: $(ECO_SRC)/.patched $(LP_PATCHES)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -d $(LP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# Every 1.0 target runs for the low-power build as lp-TARGET, in its folder:
# lp-synth, lp-place, lp-cts, lp-global-route, lp-final, lp-handoff,
# lp-check-views, lp-clock-report, lp-loop-report, lp-check-final,
# lp-ci-flow.
lp-layout: $(LP_SRC)/.patched
	$(LP_MAKE) final handoff

lp-%: $(LP_SRC)/.patched FORCE
	$(LP_MAKE) $*

# The shift simulation is that of the patched copy, copied into the
# low-power build's folder with its own sources, so that it shares no
# simulation folder with the other builds (run r36).
LP_SCAN      := $(LP_BUILD)/scan_src

lp-scan-sim-final: $(LP_SRC)/.patched
	$(LP_MAKE) $(LP_FLOW)/6_final.odb
	cp $(LP_FLOW)/3_4_scan_stitch.chains $(LP_FLOW)/6_final.chains
	rm -rf $(LP_SCAN)
	mkdir -p $(LP_SCAN)/tb
	cp -r $(LP_SRC)/tb/scan $(LP_SCAN)/tb/
	SCAN_DB=$(abspath $(LP_FLOW)/6_final.odb) $(LP_SCAN)/tb/scan/run.sh

lp-top-clock:
	$(MAKE) --no-print-directory top-clock-run TOP_CLOCK_HANDOFF=$(LP_HANDOFF) TOP_CLOCK_SDC=constraints/func.sdc \
	  TOP_CLOCK_DIR=$(LP_BUILD)/top_clock TOP_CLOCK_NAME=kindula_ddc_lp

# ------------------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------------------
# The floorplan check must fail on a scratch copy of a database where one
# SRAM clock pin is moved from its gate to the gate's own clock net, as the
# released tree stage would leave it.
LP_FAULT     := $(LP_BUILD)/faults
LP_GATE_DB   ?= $(LP_FLOW)/3_1_global_place.odb

lp-macro-gate-fails:
	@mkdir -p $(LP_FAULT)
	CHECK_DB=$(LP_GATE_DB) CHECK_FAULT=macro_ungated FAULT_DB=$(LP_FAULT)/macro_ungated.odb \
	  $(OPENROAD) -exit -no_init tests/cases/floorplan_faults.tcl > $(LP_FAULT)/macro_ungated.log 2>&1 \
	  || { echo "fault macro_ungated could not be made"; exit 1; }
	@if $(LP_ENV) FLOW_BUILD=$(LP_FLOW) PROJECT_ROOT=$(CURDIR) CHECK_DB=$(LP_FAULT)/macro_ungated.odb \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl >> $(LP_FAULT)/macro_ungated.log 2>&1; then \
	  echo "check_floorplan passed the fault macro_ungated"; exit 1; \
	fi
	@grep "^FAIL  macro_clock_gates" $(LP_FAULT)/macro_ungated.log

lp-xcheck: $(LP_SRC)/.patched
	$(LP_SRC)/tb/four_state/run.sh

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# The low-power build's LEF keeps the outline, pins and routing obstructions
# of release 1.0. The check must fail on a copy whose clk pin is moved by
# one site.
lp-lef-check: $(LP_HANDOFF)/kindula_ddc.lef
	$(PYTHON) scripts/compare_lef.py --reference views/kindula_ddc.lef --abstract $<

lp-lef-check-fails: $(LP_HANDOFF)/kindula_ddc.lef
	@mkdir -p $(LP_FAULT)
	awk '/^  PIN clk$$/ { pin = 1 } /^  END clk$$/ { pin = 0 } \
	  pin && $$1 == "RECT" { $$0 = sprintf("        RECT  %.3f %s %.3f %s ;", $$2 + 0.054, $$3, $$4 + 0.054, $$5) } 1' \
	  $< > $(LP_FAULT)/pin_moved.lef
	! cmp -s $< $(LP_FAULT)/pin_moved.lef
	! $(PYTHON) scripts/compare_lef.py --reference views/kindula_ddc.lef --abstract $(LP_FAULT)/pin_moved.lef \
	  > $(LP_FAULT)/pin_moved.log
	grep "^FAIL pins: .*'clk'" $(LP_FAULT)/pin_moved.log

# ------------------------------------------------------------------------------
# Macro clock gate assertion
# ------------------------------------------------------------------------------
# The assertion must stay quiet on the low-power RTL and fire on a copy whose
# line buffer gate opens one cycle late, where the bench alone must also
# fail on a record mismatch.
lp-gate-assertion: $(LP_SRC)/.patched
	scripts/gate_fault_check.sh $(LP_BUILD)/gate_check

# ------------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------------
# The sign-off's power of the low-power layout by group, unit and kind,
# against release 1.1 as run r38 gave it (runs/r38_power_breakdown.json,
# written by scripts/power_breakdown.py).
LP_SIGNOFF   ?= build/signoff/kindula_ddc_lp

lp-power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --signoff $(LP_SIGNOFF) --netlist $(LP_FLOW)/6_final.v \
	  --before runs/r38_power_breakdown.json --out $(LP_BUILD)/power_breakdown

# Every clock gate must pass exactly the edges on which its enable is
# asserted in the workload run, and the check must fail on a copy where one
# comparator gate's test enable is inverted (a mutant that the bench cannot
# see, since an open gate keeps the function).
lp-gate-closing: $(LP_SRC)/.patched
	scripts/gate_closing_check.sh $(LP_BUILD)/gate_closing

lp-gate-closing-fails: $(LP_SRC)/.patched
	scripts/gate_closing_check.sh $(LP_BUILD)/gate_closing_fault tests/cases/lp_gate_always_open.patch
