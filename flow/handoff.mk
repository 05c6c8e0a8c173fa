# ==============================================================================
# handoff.mk : hand-off views of the final layout
# ==============================================================================

HANDOFF         ?= build/handoff

.PHONY: handoff lef lib netlist spef sdc

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each corner's timing model is written in a session of its own.
FINAL_SPEF   := $(FLOW_BUILD)/6_final.spef
VIEW_RUN      = FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) HANDOFF=$(HANDOFF) \
                CORNER_DB=$(FLOW_BUILD)/6_final.odb CORNER_SPEF=$(FINAL_SPEF)

handoff: lef lib netlist spef sdc $(HANDOFF)/kindula_ddc.gds

lef: $(HANDOFF)/kindula_ddc.lef
lib: $(HANDOFF)/kindula_ddc_SS.lib $(HANDOFF)/kindula_ddc_FF.lib
netlist: $(HANDOFF)/kindula_ddc.v
spef: $(HANDOFF)/kindula_ddc.spef
sdc: $(HANDOFF)/kindula_ddc.sdc

$(HANDOFF)/kindula_ddc.lef: $(FLOW_BUILD)/6_final.odb flow/views.tcl
	@mkdir -p $(HANDOFF)
	$(VIEW_RUN) VIEW=lef CORNER=slow $(OPENROAD) -exit -no_init -threads $(BACKEND_THREADS) flow/views.tcl \
	  > $(FLOW_BUILD)/logs/view_lef.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/view_lef.log; exit 1; }

$(HANDOFF)/kindula_ddc_SS.lib: $(FLOW_BUILD)/6_final.odb flow/views.tcl constraints/func.sdc
	@mkdir -p $(HANDOFF)
	$(VIEW_RUN) VIEW=lib CORNER=slow $(OPENROAD) -exit -no_init -threads $(BACKEND_THREADS) flow/views.tcl \
	  > $(FLOW_BUILD)/logs/view_lib_SS.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/view_lib_SS.log; exit 1; }

$(HANDOFF)/kindula_ddc_FF.lib: $(FLOW_BUILD)/6_final.odb flow/views.tcl constraints/func.sdc
	@mkdir -p $(HANDOFF)
	$(VIEW_RUN) VIEW=lib CORNER=fast $(OPENROAD) -exit -no_init -threads $(BACKEND_THREADS) flow/views.tcl \
	  > $(FLOW_BUILD)/logs/view_lib_FF.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/view_lib_FF.log; exit 1; }

$(HANDOFF)/kindula_ddc.sdc: $(FLOW_BUILD)/6_final.odb flow/views.tcl constraints/func.sdc
	@mkdir -p $(HANDOFF)
	$(VIEW_RUN) VIEW=sdc CORNER=slow $(OPENROAD) -exit -no_init -threads $(BACKEND_THREADS) flow/views.tcl \
	  > $(FLOW_BUILD)/logs/view_sdc.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/view_sdc.log; exit 1; }

$(HANDOFF)/kindula_ddc.v: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(HANDOFF)
	cp $(FLOW_BUILD)/6_final.v $@

$(HANDOFF)/kindula_ddc.spef: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(HANDOFF)
	cp $(FINAL_SPEF) $@

$(HANDOFF)/kindula_ddc.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

