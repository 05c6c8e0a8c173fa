# ============================================================================
# checks.mk : random start and snapshot copy checks
# ============================================================================

.PHONY: random-start-check random-start-check-fails snapshot-check snapshot-check-fails
.PHONY: random-start-eco random-start-lp snapshot-eco snapshot-lp
.PHONY: random-start-netlist-eco snapshot-netlist-eco random-start-netlist-lp snapshot-netlist-lp
.PHONY: random-start-netlist random-start-netlist-fails snapshot-netlist snapshot-netlist-fails
.PHONY: checks-reverted-netlist

CHECKS_BUILD       ?= build
CHECKS_RTL         ?= rtl
RANDOM_START_CASES ?= tests/cases
CHECKS_NETLIST     ?= $(FLOW_BUILD)/6_final.v

# The run is the one whose stimulus starts the ring clock late, unless
# RANDOM_START_RUN names another.
RANDOM_START_RUN ?= $(notdir $(patsubst %/,%,$(dir $(shell grep -lE '^0 S [0-9]+$$' $(RANDOM_START_CASES)/*/stim.txt 2>/dev/null | head -n 1))))

# ----------------------------------------------------------------------------
# Reverted RTL
# ----------------------------------------------------------------------------
# A copy of rtl/ with the ring crossing changes taken out again, on which both
# checks must fail.
REVERTED_RTL := $(CHECKS_BUILD)/reverted/rtl

$(REVERTED_RTL): tests/cases/ring_crossings_reverted.patch $(wildcard rtl/*.sv)
	rm -rf $(CHECKS_BUILD)/reverted
	mkdir -p $(CHECKS_BUILD)/reverted
	cp -r rtl $(CHECKS_BUILD)/reverted/
	patch -d $(CHECKS_BUILD)/reverted -p1 -s < tests/cases/ring_crossings_reverted.patch

# The reverted RTL through the project's synthesis, whose own rule decides
# whether it reruns. RTL_FILES is read from the project root, so CHECKS_BUILD
# must be a relative path here.
REVERTED_FLOW    := $(CHECKS_BUILD)/reverted_flow
REVERTED_NETLIST := $(REVERTED_FLOW)/1_synth.v

checks-reverted-netlist: $(REVERTED_RTL)
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(REVERTED_FLOW) FLOW_CORES=4 RTL_FILES="$(REVERTED_RTL)/*.sv"

# ----------------------------------------------------------------------------
# Random start states
# ----------------------------------------------------------------------------
random-start-check:
	@test -n "$(RANDOM_START_RUN)" || { echo "RANDOM START FAIL: no run in $(RANDOM_START_CASES) starts the ring clock late"; exit 1; }
	scripts/random_start_check.sh --rtl $(CHECKS_RTL) --cases $(RANDOM_START_CASES) --build $(CHECKS_BUILD)/random_start $(RANDOM_START_RUN)

random-start-check-fails: $(REVERTED_RTL)
	@test -n "$(RANDOM_START_RUN)" || { echo "RANDOM START FAIL: no run in $(RANDOM_START_CASES) starts the ring clock late"; exit 1; }
	! scripts/random_start_check.sh --rtl $(REVERTED_RTL) --cases $(RANDOM_START_CASES) \
	  --build $(CHECKS_BUILD)/random_start_fails $(RANDOM_START_RUN) > $(CHECKS_BUILD)/random_start_fails.log
	grep -v 'BENCH PASS$$' $(CHECKS_BUILD)/random_start_fails.log
	grep -qE '^random starts: [0-9]+ passed, [1-9][0-9]* failed of 64$$' $(CHECKS_BUILD)/random_start_fails.log

# A netlist (synthesized or routed) with cell models from the Liberty
random-start-netlist:
	@test -f "$(CHECKS_NETLIST)" || { echo "RANDOM START FAIL: netlist '$(CHECKS_NETLIST)' is missing (CHECKS_NETLIST=path)"; exit 1; }
	@test -n "$(RANDOM_START_RUN)" || { echo "RANDOM START FAIL: no run in $(RANDOM_START_CASES) starts the ring clock late"; exit 1; }
	scripts/random_start_check.sh --rtl $(CHECKS_RTL) --netlist $(CHECKS_NETLIST) --cases $(RANDOM_START_CASES) \
	  --build $(CHECKS_BUILD)/random_start_netlist $(RANDOM_START_RUN)

random-start-netlist-fails: checks-reverted-netlist
	@test -n "$(RANDOM_START_RUN)" || { echo "RANDOM START FAIL: no run in $(RANDOM_START_CASES) starts the ring clock late"; exit 1; }
	! scripts/random_start_check.sh --netlist $(REVERTED_NETLIST) --cases $(RANDOM_START_CASES) \
	  --build $(CHECKS_BUILD)/random_start_netlist_fails $(RANDOM_START_RUN) > $(CHECKS_BUILD)/random_start_netlist_fails.log
	grep -v 'BENCH PASS$$' $(CHECKS_BUILD)/random_start_netlist_fails.log
	grep -qE '^random starts: [0-9]+ passed, [1-9][0-9]* failed of 64$$' $(CHECKS_BUILD)/random_start_netlist_fails.log

# ----------------------------------------------------------------------------
# Snapshot copy across core resets
# ----------------------------------------------------------------------------
snapshot-check:
	tb/snapshot/run.sh --rtl $(CHECKS_RTL) --build $(CHECKS_BUILD)/snapshot

snapshot-check-fails: $(REVERTED_RTL)
	! tb/snapshot/run.sh --rtl $(REVERTED_RTL) --build $(CHECKS_BUILD)/snapshot_fails > $(CHECKS_BUILD)/snapshot_fails.log
	cat $(CHECKS_BUILD)/snapshot_fails.log
	grep -qE '^copies checked [0-9]+, too soon [1-9][0-9]*$$' $(CHECKS_BUILD)/snapshot_fails.log

snapshot-netlist:
	@test -f "$(CHECKS_NETLIST)" || { echo "BENCH FAIL: netlist '$(CHECKS_NETLIST)' is missing (CHECKS_NETLIST=path)"; exit 1; }
	tb/snapshot/run.sh --rtl $(CHECKS_RTL) --netlist $(CHECKS_NETLIST) --build $(CHECKS_BUILD)/snapshot_netlist

snapshot-netlist-fails: checks-reverted-netlist
	! tb/snapshot/run.sh --netlist $(REVERTED_NETLIST) --build $(CHECKS_BUILD)/snapshot_netlist_fails \
	  > $(CHECKS_BUILD)/snapshot_netlist_fails.log
	cat $(CHECKS_BUILD)/snapshot_netlist_fails.log
	grep -qE '^copies checked [0-9]+, too soon [1-9][0-9]*$$' $(CHECKS_BUILD)/snapshot_netlist_fails.log

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
# Release 1.1, whose RTL the grade and the compact share, and the low-power
# build, each on its own sources and runs.
random-start-eco snapshot-eco: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory $(patsubst %-eco,%-check,$@) CHECKS_BUILD=$(ECO_BUILD)/checks \
	  CHECKS_RTL=$(ECO_SRC)/rtl RANDOM_START_CASES=$(ECO_SRC)/tests/cases

random-start-lp snapshot-lp: $(LP_SRC)/.patched
	$(MAKE) --no-print-directory $(patsubst %-lp,%-check,$@) CHECKS_BUILD=$(LP_BUILD)/checks \
	  CHECKS_RTL=$(LP_SRC)/rtl RANDOM_START_CASES=$(LP_SRC)/tests/cases

random-start-netlist-eco snapshot-netlist-eco: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory $(patsubst %-eco,%,$@) CHECKS_BUILD=$(ECO_BUILD)/checks CHECKS_RTL=$(ECO_SRC)/rtl \
	  RANDOM_START_CASES=$(ECO_SRC)/tests/cases CHECKS_NETLIST=$(ECO_FLOW)/6_final.v

random-start-netlist-lp snapshot-netlist-lp: $(LP_SRC)/.patched
	$(MAKE) --no-print-directory $(patsubst %-lp,%,$@) CHECKS_BUILD=$(LP_BUILD)/checks CHECKS_RTL=$(LP_SRC)/rtl \
	  RANDOM_START_CASES=$(LP_SRC)/tests/cases CHECKS_NETLIST=$(LP_FLOW)/6_final.v
