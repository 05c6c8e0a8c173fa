# ==============================================================================
# handoff.mk : hand-off views of the final layout
# ==============================================================================

HANDOFF         ?= build/handoff
HANDOFF_LOGS    := $(HANDOFF)/logs
VIEW_THREADS    ?= 4

.PHONY: handoff lef lib netlist spef sdc check-views

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each view is written in a session of its own, with one corner loaded.
FINAL_SPEF   := $(FLOW_BUILD)/6_final.spef
VIEW_RUN      = FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) HANDOFF=$(HANDOFF) VIEW_THREADS=$(VIEW_THREADS) \
                CORNER_DB=$(FLOW_BUILD)/6_final.odb CORNER_SPEF=$(FINAL_SPEF)

define view_session
	@mkdir -p $(HANDOFF_LOGS)
	$(VIEW_RUN) $(1) $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) flow/views.tcl \
	  > $(HANDOFF_LOGS)/$(2).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(2).log; rm -f $@; exit 1; }
endef

handoff: lef lib netlist spef sdc $(HANDOFF)/kindula_ddc.gds

lef: $(HANDOFF)/kindula_ddc.lef
lib: $(HANDOFF)/kindula_ddc_SS.lib $(HANDOFF)/kindula_ddc_FF.lib $(HANDOFF)/kindula_ddc_SS_early.lib $(HANDOFF)/kindula_ddc_FF_early.lib
netlist: $(HANDOFF)/kindula_ddc.v
spef: $(HANDOFF)/kindula_ddc_SS.spef $(HANDOFF)/kindula_ddc_FF.spef
sdc: $(HANDOFF)/kindula_ddc_func.sdc $(HANDOFF)/kindula_ddc_shift.sdc

$(HANDOFF)/kindula_ddc.lef: $(FLOW_BUILD)/6_final.odb flow/views.tcl
	$(call view_session,VIEW=lef CORNER=slow,view_lef)

# The late and early timing models of a corner come from one OpenSTA session
# on the hand-off netlist and SPEF.
MODEL_INPUTS := $(HANDOFF)/kindula_ddc.v $(HANDOFF)/kindula_ddc.lef flow/timing_model.tcl flow/boundary.tcl $(FUNC_SDC)

$(HANDOFF)/kindula_ddc_%_early.lib: $(HANDOFF)/kindula_ddc_%.lib
	@test -f $@

$(HANDOFF)/kindula_ddc_SS.lib $(HANDOFF)/kindula_ddc_FF.lib: $(HANDOFF)/kindula_ddc_%.lib: $(MODEL_INPUTS) $(HANDOFF)/kindula_ddc_%.spef
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF=$(HANDOFF) MODEL_CORNER=$* MODEL_SDC=$(FUNC_SDC) sta -no_init -exit -threads $(VIEW_THREADS) flow/timing_model.tcl \
	  > $(HANDOFF_LOGS)/view_lib_$*.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/view_lib_$*.log; rm -f $@ $(HANDOFF)/kindula_ddc_$*_early.lib; exit 1; }

$(HANDOFF)/kindula_ddc_%.sdc: $(FLOW_BUILD)/6_final.odb flow/views.tcl flow/corner.tcl constraints/%.sdc
	$(call view_session,VIEW=sdc MODE=$* CORNER=slow,view_sdc_$*)

$(HANDOFF)/kindula_ddc_func.sdc: $(FUNC_SDC)
$(HANDOFF)/kindula_ddc_shift.sdc: $(SHIFT_SDC)

$(HANDOFF)/kindula_ddc.v: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/6_final.v $@

# ASAP7's extraction rules hold one process corner, so the SS file (maximum
# RC) and the FF file (minimum RC) are the same nominal extraction. Only the
# Liberty and the cells' own delays differ between the corners.
$(HANDOFF)/kindula_ddc_SS.spef $(HANDOFF)/kindula_ddc_FF.spef: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(HANDOFF)
	cp $(FINAL_SPEF) $@

$(HANDOFF)/kindula_ddc.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# ------------------------------------------------------------------------------
# Read-back of the views
# ------------------------------------------------------------------------------
# The LEF against the RTL's ports and the pin plan, the Liberty in OpenSTA and
# Yosys, the model pairs' boundary timing against flat timing, and the SDC on
# the netlist.
VIEWS_CHECK   ?= build/views_check

check-views: handoff
	HANDOFF=$(HANDOFF) VIEWS_CHECK=$(VIEWS_CHECK) VIEW_THREADS=$(VIEW_THREADS) FUNC_SDC=$(FUNC_SDC) \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) scripts/check_views.tcl

# ------------------------------------------------------------------------------
# Fault cases of the model comparison
# ------------------------------------------------------------------------------
# Each damages one part of the SS models in a scratch copy of the views, and
# the timing comparison at SS must fail on it with the expected finding: an
# early model whose fall tables are the late model's, one table point of the
# late model moved 5 ps early, and check arcs written without the block's
# derates.
VIEWS_FAULTS     ?= $(VIEWS_CHECK)_faults
VIEWS_FAULT_RUN   = FUNC_SDC=$(FUNC_SDC) VIEW_THREADS=$(VIEW_THREADS) VIEWS_ITEMS=timing VIEWS_CORNERS=SS
MODEL_FAULTS     := fall_from_late point_moved underated

define views_fault
	! env HANDOFF=$(VIEWS_FAULTS)/$(1) VIEWS_CHECK=$(VIEWS_FAULTS)/$(1)/check $(VIEWS_FAULT_RUN) \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) scripts/check_views.tcl > $(VIEWS_FAULTS)/$(1).log 2>&1
	grep -q "^FAIL timing_SS" $(VIEWS_FAULTS)/$(1).log
	grep -E '$(2)' $(VIEWS_FAULTS)/$(1).log
endef

.PHONY: check-views-fails

check-views-fails: $(HANDOFF)/kindula_ddc_SS.lib
	rm -rf $(VIEWS_FAULTS)
	for fault in $(MODEL_FAULTS); do \
	  mkdir -p $(VIEWS_FAULTS)/$$fault && \
	  for file in kindula_ddc.v kindula_ddc.lef kindula_ddc_SS.spef kindula_ddc_SS.lib kindula_ddc_SS_early.lib; do \
	    ln -s $(abspath $(HANDOFF))/$$file $(VIEWS_FAULTS)/$$fault/ || exit 1; \
	  done; \
	done
	rm $(VIEWS_FAULTS)/fall_from_late/kindula_ddc_SS_early.lib $(VIEWS_FAULTS)/point_moved/kindula_ddc_SS.lib
	$(PYTHON) tests/cases/model_faults.py fall-from-late --late $(HANDOFF)/kindula_ddc_SS.lib \
	  --early $(HANDOFF)/kindula_ddc_SS_early.lib --output $(VIEWS_FAULTS)/fall_from_late/kindula_ddc_SS_early.lib
	$(PYTHON) tests/cases/model_faults.py point-moved --late $(HANDOFF)/kindula_ddc_SS.lib \
	  --early $(HANDOFF)/kindula_ddc_SS_early.lib --output $(VIEWS_FAULTS)/point_moved/kindula_ddc_SS.lib
	rm $(VIEWS_FAULTS)/underated/kindula_ddc_SS.lib $(VIEWS_FAULTS)/underated/kindula_ddc_SS_early.lib
	HANDOFF=$(VIEWS_FAULTS)/underated MODEL_CORNER=SS MODEL_SDC=$(FUNC_SDC) MODEL_CHECK_DERATES=0 \
	  sta -no_init -exit -threads $(VIEW_THREADS) flow/timing_model.tcl > $(VIEWS_FAULTS)/underated_model.log 2>&1
	$(call views_fault,fall_from_late,optimistic beyond 0.5 ps: .* at output_min \S+ fall)
	$(call views_fault,point_moved,optimistic beyond 0.5 ps: \+5\.[0-9]+ ps at output_max m_defect_tdata\[57\] rise \(clock high, data (low|high), 4\.0 fF\))
	$(call views_fault,underated,optimistic beyond 0.5 ps: .* at (setup|hold) )
