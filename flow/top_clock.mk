# ==============================================================================
# top_clock.mk : internal slack behind a top clock path
# ==============================================================================
# Each layout is timed at SS and FF, alone and behind the top path, in four
# sta sessions of four threads, two at a time. The views are read from the
# folder given and are never built here, so a missing view fails the run.

STA                 ?= sta
TOP_CLOCK_OUT       ?= build/top_clock
ECO_TOP_CLOCK_OUT   ?= build/eco/top_clock
GRADE_TOP_CLOCK_OUT ?= build/grade/top_clock
TOP_CLOCK_SESSIONS  := alone_SS top_SS alone_FF top_FF

.PHONY: top-clock eco-top-clock grade-top-clock top-clock-fails top-clock-run top-clock-sessions

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------
top-clock:
	$(MAKE) --no-print-directory top-clock-run TOP_CLOCK_HANDOFF=$(HANDOFF) TOP_CLOCK_SDC=$(FUNC_SDC) \
	  TOP_CLOCK_DIR=$(TOP_CLOCK_OUT) TOP_CLOCK_NAME=kindula_ddc

eco-top-clock:
	$(MAKE) --no-print-directory top-clock-run TOP_CLOCK_HANDOFF=$(ECO_HANDOFF) TOP_CLOCK_SDC=constraints/func.sdc \
	  TOP_CLOCK_DIR=$(ECO_TOP_CLOCK_OUT) TOP_CLOCK_NAME=kindula_ddc_eco

grade-top-clock:
	$(MAKE) --no-print-directory top-clock-run TOP_CLOCK_HANDOFF=$(GRADE_HANDOFF) TOP_CLOCK_SDC=$(GRADE_SDC) \
	  TOP_CLOCK_DIR=$(GRADE_TOP_CLOCK_OUT) TOP_CLOCK_NAME=kindula_ddc_1250

# ------------------------------------------------------------------------------
# Sessions of one layout
# ------------------------------------------------------------------------------
# The report runs even when a session fails, so that every figure that was
# measured is printed, and the run then fails.
TOP_CLOCK_ENV = TOP_CLOCK_HANDOFF=$(TOP_CLOCK_HANDOFF) TOP_CLOCK_SDC=$(TOP_CLOCK_SDC) \
                TOP_CLOCK_DIR=$(TOP_CLOCK_DIR) TOP_CLOCK_NAME=$(TOP_CLOCK_NAME)

top-clock-run:
	test -n "$(TOP_CLOCK_HANDOFF)" && test -n "$(TOP_CLOCK_SDC)" && test -n "$(TOP_CLOCK_DIR)" && test -n "$(TOP_CLOCK_NAME)"
	rm -rf $(TOP_CLOCK_DIR)
	mkdir -p $(TOP_CLOCK_DIR)
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 top-clock-sessions || status=1; \
	$(TOP_CLOCK_ENV) TOP_CLOCK_PART=report $(STA) -no_init -exit scripts/top_clock.tcl \
	  > $(TOP_CLOCK_DIR)/report.txt 2>&1 || status=1; \
	grep -v '^\(OpenSTA\|License\|This \|under\|$$\)' $(TOP_CLOCK_DIR)/report.txt; \
	exit $$status

top-clock-sessions: $(addprefix top-clock-session-,$(TOP_CLOCK_SESSIONS))

top-clock-session-%:
	$(TOP_CLOCK_ENV) TOP_CLOCK_PART=$(word 1,$(subst _, ,$*)) TOP_CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(STA) -no_init -exit -threads 4 scripts/top_clock.tcl > $(TOP_CLOCK_DIR)/$*.log 2>&1 || \
	  { grep '^FAIL' $(TOP_CLOCK_DIR)/$*.log || tail -n 5 $(TOP_CLOCK_DIR)/$*.log; exit 1; }
	@grep '^\(alone\|top\) ' $(TOP_CLOCK_DIR)/$*.log

# ------------------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------------------
# Behind the top path with common-path pessimism removal turned off, the
# stages' 5% OCV counts as skew between launch and capture, and internal hold
# of 1.0 at FF must fail.
TOP_CLOCK_FAULT_OUT := $(TOP_CLOCK_OUT)/faults

top-clock-fails:
	rm -rf $(TOP_CLOCK_FAULT_OUT)
	mkdir -p $(TOP_CLOCK_FAULT_OUT)
	@if TOP_CLOCK_HANDOFF=$(HANDOFF) TOP_CLOCK_SDC=$(FUNC_SDC) TOP_CLOCK_DIR=$(TOP_CLOCK_FAULT_OUT) \
	    TOP_CLOCK_FAULT=tests/cases/top_clock_no_crpr.tcl TOP_CLOCK_PART=top TOP_CLOCK_CORNER=FF \
	    $(STA) -no_init -exit -threads 4 scripts/top_clock.tcl > $(TOP_CLOCK_FAULT_OUT)/top_FF.log 2>&1; then \
	  echo "top_clock.tcl passed the fault top_clock_no_crpr"; exit 1; \
	fi
	@grep '^top FF' $(TOP_CLOCK_FAULT_OUT)/top_FF.log
	@grep '^FAIL internal hold slack behind the top path' $(TOP_CLOCK_FAULT_OUT)/top_FF.log
