# ==============================================================================
# unit_size.mk : synthesized cells and area by unit
# ==============================================================================

UNIT_SIZE_BUILD ?= build/unit_size
UNIT_SIZE_WORK  := $(abspath $(UNIT_SIZE_BUILD))/orfs
UNIT_SIZE_STAT  := $(UNIT_SIZE_WORK)/reports/asap7/kindula_ddc/base/synth_stat.txt
UNIT_SIZE_NET   := $(UNIT_SIZE_WORK)/results/asap7/kindula_ddc/base/1_2_yosys.v

.PHONY: unit-size

# Synthesis as in flow.mk, but every module is kept, so that each unit is
# counted alone. The flat netlist of the flow differs from the sum, because
# flattening lets ABC optimize across module ports. Only the Yosys step is
# run: the SDC names flat instances, which the kept hierarchy does not have.
$(UNIT_SIZE_STAT): $(FLOW_RTL) flow/config.mk
	@mkdir -p $(UNIT_SIZE_BUILD)
	rm -rf $(UNIT_SIZE_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(UNIT_SIZE_WORK) NUM_CORES=4 DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 $(UNIT_SIZE_NET) \
	  > $(UNIT_SIZE_BUILD)/synth.log 2>&1 || { tail -n 30 $(UNIT_SIZE_BUILD)/synth.log; exit 1; }

unit-size: $(UNIT_SIZE_STAT)
	tclsh scripts/unit_size.tcl $(UNIT_SIZE_STAT) > $(UNIT_SIZE_BUILD)/unit_size.txt
	@cat $(UNIT_SIZE_BUILD)/unit_size.txt
