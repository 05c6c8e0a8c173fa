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
lib: $(HANDOFF)/kindula_ddc_SS.lib $(HANDOFF)/kindula_ddc_FF.lib
netlist: $(HANDOFF)/kindula_ddc.v
spef: $(HANDOFF)/kindula_ddc_SS.spef $(HANDOFF)/kindula_ddc_FF.spef
sdc: $(HANDOFF)/kindula_ddc_func.sdc $(HANDOFF)/kindula_ddc_shift.sdc

$(HANDOFF)/kindula_ddc.lef: $(FLOW_BUILD)/6_final.odb flow/views.tcl
	$(call view_session,VIEW=lef CORNER=slow,view_lef)

$(HANDOFF)/kindula_ddc_SS.lib: $(FLOW_BUILD)/6_final.odb flow/views.tcl flow/corner.tcl $(FUNC_SDC)
	$(call view_session,VIEW=lib CORNER=slow,view_lib_SS)

$(HANDOFF)/kindula_ddc_FF.lib: $(FLOW_BUILD)/6_final.odb flow/views.tcl flow/corner.tcl $(FUNC_SDC)
	$(call view_session,VIEW=lib CORNER=fast,view_lib_FF)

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
# Yosys, the Liberty's boundary timing against flat timing, and the SDC on
# the netlist.
VIEWS_CHECK   ?= build/views_check

check-views: handoff
	HANDOFF=$(HANDOFF) VIEWS_CHECK=$(VIEWS_CHECK) VIEW_THREADS=$(VIEW_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) scripts/check_views.tcl
