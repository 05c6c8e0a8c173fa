# ==============================================================================
# backend.mk : clock tree, routing, final views and hand-off
# ==============================================================================

BACKEND_THREADS ?= 6

# The chains are stitched on the legal placement.
SCAN_IN_DB      ?= $(FLOW_BUILD)/3_3_detail_place.odb
SCAN_THREADS    ?= $(BACKEND_THREADS)
include flow/scan.mk

# A stage runs on its own thread count, so that runs repeat exactly.
define backend_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) $(2) \
	  $(OPENROAD) -exit -no_init -threads $(BACKEND_THREADS) $(1) \
	  > $(FLOW_BUILD)/logs/$(3).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/$(3).log; exit 1; }
	$(call unmatched_constraints,$(FLOW_BUILD)/logs/$(3).log)
endef

.PHONY: cts route global-route final eco clock-report loop-report clock-report-fails scan-sim-final

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
cts: $(FLOW_BUILD)/4_2_cts_repair.odb

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/3_4_scan_stitch.odb flow/cts.tcl
	$(call backend_stage,flow/cts.tcl,,4_1_cts)

$(FLOW_BUILD)/4_2_cts_legal.odb: $(FLOW_BUILD)/4_1_cts.odb flow/cts_repair.tcl $(FUNC_SDC)
	$(call backend_stage,flow/cts_repair.tcl,,4_2_cts_legal)

# Mirroring reads the legal placement afresh, so that it repeats.
$(FLOW_BUILD)/4_2_cts_repair.odb: $(FLOW_BUILD)/4_2_cts_legal.odb flow/cts_mirror.tcl $(FUNC_SDC)
	$(call backend_stage,flow/cts_mirror.tcl,,4_2_cts_repair)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
route: $(FLOW_BUILD)/5_2_route.odb

global-route: $(FLOW_BUILD)/5_1_global_route.odb

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/4_2_cts_repair.odb flow/global_route.tcl
	$(call backend_stage,flow/global_route.tcl,,5_1_global_route)

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_global_route.odb flow/detail_route.tcl
	$(call backend_stage,flow/detail_route.tcl,,5_2_route)

# ------------------------------------------------------------------------------
# Final database, DEF, netlist and GDS
# ------------------------------------------------------------------------------
# The final views are written from the ECO database; ECO=0 skips it.
ECO          ?= 1
FINAL_INPUT  := $(if $(filter 1,$(ECO)),5_3_eco.odb,5_2_route.odb)

final: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/$(FINAL_INPUT) flow/final.tcl
	$(call backend_stage,flow/final.tcl,FINAL_INPUT=$(FINAL_INPUT),6_final)

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------
# Hold repair on the extracted layout, with only the touched nets routed again.
eco: $(FLOW_BUILD)/5_3_eco.odb

$(FLOW_BUILD)/5_2_route.spef: $(FLOW_BUILD)/5_2_route.odb flow/extract.tcl
	$(call backend_stage,flow/extract.tcl,EXTRACT_STAGE=5_2_route,5_2_extract)

$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_2_route.spef flow/eco.tcl
	$(call backend_stage,flow/eco.tcl,,5_3_eco)

# KLayout reads a .lyt's LEF paths from the DEF's folder, so the technology
# file is made for that folder. Streamed from elsewhere, the GDS would lose its
# vias with only a warning. The SRAMs have no layout and stay empty.
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
STREAM_GDS    := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(STREAM_LEFS) --reference-dir $(FLOW_BUILD)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=kindula_ddc \
	  -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(STREAM_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_stream.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/6_stream.log; rm -f $@; exit 1; }
	@! grep -E "ERROR|WARN.*(via|VIA)" $(FLOW_BUILD)/logs/6_stream.log || { echo "$@: stream errors"; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Own reports
# ------------------------------------------------------------------------------
# Clock trees at each corner and mode, and the loop groups at SS and FF, on
# the final layout with its extracted parasitics.
REPORT_DB     ?= $(FLOW_BUILD)/6_final.odb
REPORT_SPEF   ?= $(FINAL_SPEF)
REPORT_RUN     = FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) CORNER_DB=$(REPORT_DB) CORNER_SPEF=$(REPORT_SPEF)

clock-report: $(REPORT_DB)
	@for mode in func shift; do for corner in slow typical fast; do \
	  $(REPORT_RUN) MODE=$$mode CORNER=$$corner $(OPENROAD) -exit -no_init -threads $(BACKEND_THREADS) \
	    scripts/clock_report.tcl > $(FLOW_BUILD)/logs/clock_$${mode}_$$corner.log 2>&1 \
	    || { grep -E "^clock_report|Error" $(FLOW_BUILD)/logs/clock_$${mode}_$$corner.log; exit 1; }; \
	  grep "^clock_report:" $(FLOW_BUILD)/logs/clock_$${mode}_$$corner.log; \
	done; done

loop-report: $(REPORT_DB)
	@for corner in slow fast; do \
	  $(REPORT_RUN) CORNER=$$corner $(OPENROAD) -exit -no_init -threads $(BACKEND_THREADS) \
	    scripts/loop_report.tcl > $(FLOW_BUILD)/logs/loop_$$corner.log 2>&1 \
	    || { grep -E "^loop_report|Error" $(FLOW_BUILD)/logs/loop_$$corner.log; exit 1; }; \
	  grep "^loop_report:" $(FLOW_BUILD)/logs/loop_$$corner.log; \
	done

# The clock report must fail on a clock-path slew limit that the tree misses.
clock-report-fails: $(REPORT_DB)
	@mkdir -p $(FLOW_BUILD)/faults
	cat $(FUNC_SDC) tests/cases/clock_slew_limit.tcl > $(FLOW_BUILD)/faults/clock_slew_limit.sdc
	@if $(REPORT_RUN) MODE=func CORNER=slow MODE_SDC=$(FLOW_BUILD)/faults/clock_slew_limit.sdc \
	    $(OPENROAD) -exit -no_init -threads $(BACKEND_THREADS) scripts/clock_report.tcl \
	    > $(FLOW_BUILD)/faults/clock_slew_limit.log 2>&1; then \
	  echo "clock_report passed the fault clock_slew_limit"; exit 1; \
	fi
	@echo "fault clock_slew_limit: $$(grep -m1 'clock_report: [0-9]' $(FLOW_BUILD)/faults/clock_slew_limit.log)"

# Shift simulation of the final netlist. The chain order is fixed at
# stitching, and later stages only buffer the scan nets, so the stitched
# chain list serves.
scan-sim-final: $(FLOW_BUILD)/6_final.odb
	cp $(SCAN_OUT_DB:.odb=.chains) $(FLOW_BUILD)/6_final.chains
	SCAN_DB=$(abspath $(FLOW_BUILD)/6_final.odb) tb/scan/run.sh
