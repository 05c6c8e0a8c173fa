# ==============================================================================
# compact.mk : the compact derivative (kindula_ddc_compact), from synthesis on
# ==============================================================================
# The compact has the function of release 1.1 and the clocks, ports, modes
# and constraints of the 1,125 MHz grade, in a smaller 3:2 outline with its
# own macro row, grid and feed points. It is built from the patched copy of
# release 1.1 by the 1.0 rules in a folder of its own, with the settings of
# compact/flow.env, which those rules read only from the variables given
# here.

COMPACT_BUILD    ?= build/compact
COMPACT_FLOW     := $(COMPACT_BUILD)/flow
COMPACT_HANDOFF  := $(COMPACT_BUILD)/handoff
COMPACT_CONFIG   := signoff/kindula_ddc_compact.toml

# The settings files are read in order, so that a trial of the outline study
# may add its own after flow.env.
COMPACT_SETTINGS ?= compact/flow.env
COMPACT_ENV       = set -a && for settings in $(COMPACT_SETTINGS); do . ./$$settings || exit 1; done && set +a &&
COMPACT_MAKE      = $(COMPACT_ENV) $(MAKE) --no-print-directory FLOW_BUILD=$(COMPACT_FLOW) HANDOFF=$(COMPACT_HANDOFF) \
                    VIEWS_CHECK=$(COMPACT_BUILD)/views_check FLOW_SETTINGS="$(COMPACT_SETTINGS)" \
                    RTL_FILES="$(ECO_SRC)/rtl/*.sv"

.PHONY: compact-layout compact-scan-sim-final compact-feed-points compact-ir-estimate compact-density \
        compact-outline-fails compact-top-clock

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# Every 1.0 target runs for the compact as compact-TARGET, in the compact's
# folder: compact-synth, compact-place, compact-cts, compact-global-route,
# compact-final, compact-handoff, compact-check-views, compact-clock-report,
# compact-loop-report, compact-check-final, compact-ci-flow.
compact-layout: $(ECO_SRC)/.patched
	$(COMPACT_MAKE) final handoff

compact-%: $(ECO_SRC)/.patched FORCE
	$(COMPACT_MAKE) $*

# The shift simulation is that of the patched copy of release 1.1, copied
# into the compact's folder: run.sh simulates in build/scan/sim beside its
# own tree, so run from the patched copy it would share a folder with the
# ECO's simulation, which make signoff runs at the same time (run r36).
COMPACT_SCAN    := $(COMPACT_BUILD)/scan_src

compact-scan-sim-final: $(ECO_SRC)/.patched
	$(COMPACT_MAKE) $(COMPACT_FLOW)/6_final.odb
	cp $(COMPACT_FLOW)/3_4_scan_stitch.chains $(COMPACT_FLOW)/6_final.chains
	rm -rf $(COMPACT_SCAN)
	mkdir -p $(COMPACT_SCAN)/tb
	cp -r $(ECO_SRC)/tb/scan $(COMPACT_SCAN)/tb/
	SCAN_DB=$(abspath $(COMPACT_FLOW)/6_final.odb) $(COMPACT_SCAN)/tb/scan/run.sh

compact-top-clock:
	$(MAKE) --no-print-directory top-clock-run TOP_CLOCK_HANDOFF=$(COMPACT_HANDOFF) TOP_CLOCK_SDC=constraints/func.sdc \
	  TOP_CLOCK_DIR=$(COMPACT_BUILD)/top_clock TOP_CLOCK_NAME=kindula_ddc_compact

# ------------------------------------------------------------------------------
# Outline study
# ------------------------------------------------------------------------------
# The feed points of the compact's configuration, as "NET x y" lines, for the
# estimate of the static drop on a placed trial (scripts/ir_estimate.tcl).
# The standard cells and SRAMs take the power that the sign-off command gave
# release 1.1 on the workload (run r33).
COMPACT_SOURCES  ?= $(COMPACT_CONFIG)
COMPACT_IR_DB    ?= $(COMPACT_FLOW)/3_3_detail_place.odb

compact-feed-points: $(COMPACT_BUILD)/feed_points.txt

$(COMPACT_BUILD)/feed_points.txt: $(COMPACT_SOURCES)
	@mkdir -p $(COMPACT_BUILD)
	$(PYTHON) -c 'import sys, tomllib; sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; \
	  print("\n".join(f"{net} {x} {y}" for net, points in sources.items() for layer, x, y in points))' \
	  $(COMPACT_SOURCES) > $@

compact-ir-estimate: $(COMPACT_BUILD)/feed_points.txt
	IR_DB=$(COMPACT_IR_DB) IR_OUT=$(COMPACT_BUILD)/ir_estimate IR_SOURCES=$(COMPACT_BUILD)/feed_points.txt \
	  IR_CELL_MW=10.34 IR_MACRO_MW="fakeram_256x64 3.175 fakeram7_128x64 3.155" \
	  $(OPENROAD) -exit -no_init -threads 4 scripts/ir_estimate.tcl > $(COMPACT_BUILD)/ir_estimate.log 2>&1 \
	  || { tail -n 20 $(COMPACT_BUILD)/ir_estimate.log; exit 1; }
	@grep "^ir_estimate:" $(COMPACT_BUILD)/ir_estimate.log

compact-density:
	DENSITY_DB=$(COMPACT_IR_DB) $(OPENROAD) -exit -no_init scripts/density_report.tcl > $(COMPACT_BUILD)/density.log 2>&1 \
	  || { tail -n 20 $(COMPACT_BUILD)/density.log; exit 1; }
	@grep "^density:" $(COMPACT_BUILD)/density.log

# ------------------------------------------------------------------------------
# Floorplan check of the compact
# ------------------------------------------------------------------------------
# The check must fail on a scratch copy of the placed database whose die has
# the 331 rows that the flow's nearest-row rule would take, 12,962 um2.
COMPACT_FAULT    := $(COMPACT_BUILD)/faults

compact-outline-fails:
	@mkdir -p $(COMPACT_FAULT)
	CHECK_DB=$(COMPACT_FLOW)/3_1_global_place.odb CHECK_FAULT=die_331_rows FAULT_DB=$(COMPACT_FAULT)/die_331_rows.odb \
	  $(OPENROAD) -exit -no_init tests/cases/floorplan_faults.tcl > $(COMPACT_FAULT)/die_331_rows.log 2>&1 \
	  || { echo "fault die_331_rows could not be made"; exit 1; }
	@if $(COMPACT_ENV) FLOW_BUILD=$(COMPACT_FLOW) PROJECT_ROOT=$(CURDIR) CHECK_DB=$(COMPACT_FAULT)/die_331_rows.odb \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl >> $(COMPACT_FAULT)/die_331_rows.log 2>&1; then \
	  echo "check_floorplan passed the fault die_331_rows"; exit 1; \
	fi
	@grep "^FAIL  die_area" $(COMPACT_FAULT)/die_331_rows.log
