# ==============================================================================
# scan.mk : scan chain stitching and shift simulation
# ==============================================================================

FLOW_BUILD     ?= build/flow
OPENROAD       ?= openroad
SCAN_IN_DB     ?= $(FLOW_BUILD)/3_1_global_place.odb
SCAN_OUT_DB    ?= $(FLOW_BUILD)/3_4_scan_stitch.odb
SCAN_THREADS   ?= 4

# Chain:position of the flop that is made to skip its predecessor
SCAN_FAULTS    := 3:400 7:126

.PHONY: scan-stitch scan-sim scan-sim-fault

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
scan-stitch: $(SCAN_OUT_DB)

$(SCAN_OUT_DB): $(SCAN_IN_DB) flow/scan_stitch.tcl
	@mkdir -p $(FLOW_BUILD)/logs
	IN_DB=$(SCAN_IN_DB) OUT_DB=$@ $(OPENROAD) -exit -no_init -threads $(SCAN_THREADS) flow/scan_stitch.tcl \
	  > $(FLOW_BUILD)/logs/3_4_scan_stitch.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/logs/3_4_scan_stitch.log; exit 1; }
	@sed -n '/^chain/,/^scan_stitch:/p' $(FLOW_BUILD)/logs/3_4_scan_stitch.log

# ------------------------------------------------------------------------------
# Shift simulation
# ------------------------------------------------------------------------------
scan-sim: $(SCAN_OUT_DB)
	SCAN_DB=$(abspath $(SCAN_OUT_DB)) tb/scan/run.sh

# Each fault must make the simulation fail.
scan-sim-fault: $(SCAN_OUT_DB)
	@mkdir -p build/scan
	@for fault in $(SCAN_FAULTS); do \
	  log=build/scan/fault_$$(echo $$fault | tr : _).log; \
	  if SCAN_DB=$(abspath $(SCAN_OUT_DB)) tb/scan/run.sh --fault $$fault > $$log 2>&1; then \
	    echo "scan-sim passed the fault $$fault"; exit 1; \
	  fi; \
	  grep -q "^SCAN FAIL: 1 chains$$" $$log || { tail -n 20 $$log; echo "fault $$fault: no chain mismatch"; exit 1; }; \
	  echo "fault $$fault: $$(grep -m1 '^write_netlist: fault' $$log)"; \
	  echo "fault $$fault: $$(grep -m1 '^chain .*expected' $$log), $$(grep '^SCAN FAIL' $$log)"; \
	done
