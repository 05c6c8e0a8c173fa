# ==============================================================================
# backend.mk : clock tree, routing, final views and hand-off of kindula_ddc
# ==============================================================================

BACKEND_THREADS ?= 6
HANDOFF         ?= build/handoff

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

.PHONY: cts route final eco handoff lef lib netlist spef sdc clock-report loop-report

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
cts: $(FLOW_BUILD)/4_2_cts_repair.odb

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/3_4_scan_stitch.odb flow/cts.tcl
	$(call backend_stage,flow/cts.tcl,,4_1_cts)

$(FLOW_BUILD)/4_2_cts_repair.odb: $(FLOW_BUILD)/4_1_cts.odb flow/cts_repair.tcl constraints/func.sdc
	$(call backend_stage,flow/cts_repair.tcl,,4_2_cts_repair)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
route: $(FLOW_BUILD)/5_2_route.odb

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/4_2_cts_repair.odb flow/global_route.tcl
	$(call backend_stage,flow/global_route.tcl,,5_1_global_route)

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_global_route.odb flow/detail_route.tcl
	$(call backend_stage,flow/detail_route.tcl,,5_2_route)

# ------------------------------------------------------------------------------
# Final database, DEF, netlist and GDS
# ------------------------------------------------------------------------------
final: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_2_route.odb flow/final.tcl
	$(call backend_stage,flow/final.tcl,,6_final)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py $(FLOW_BUILD)/6_final.def $@ > $(FLOW_BUILD)/logs/6_stream.log 2>&1 \
	  || { tail -n 30 $(FLOW_BUILD)/logs/6_stream.log; exit 1; }
