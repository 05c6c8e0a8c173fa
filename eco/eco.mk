# ==============================================================================
# eco.mk : release 1.1, the inclusive threshold as an ECO on release 1.0
# ==============================================================================

ECO_BUILD    := build/eco
ECO_SRC      := $(ECO_BUILD)/src
ECO_SYNTH    := $(ECO_BUILD)/synth
ECO_FLOW     := $(ECO_BUILD)/flow
ECO_PATCHES  := $(sort $(wildcard eco/patches/*.patch))
ECO_SOURCES   = $(shell git ls-files rtl model tb tests/cases/README.rst 2>/dev/null || find rtl model tb tests/cases/README.rst -type f)

.PHONY: eco-src eco-cases eco-synth

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
# The 1.0 sources are copied and patched in build/, and the patched case
# generator writes the copy's runs. rtl/, model/, tb/ and tests/cases/ of 1.0
# are never touched.
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	mkdir -p $(ECO_SRC)/tests/cases
	cp tests/cases/README.rst $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) $(ECO_SRC)/model/generate_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_SRC)/cases.log
	touch $@

# ------------------------------------------------------------------------------
# Boundary lines alone
# ------------------------------------------------------------------------------
# The boundary lines of the patched limits run, without its older lines, on
# the bench with the 1.1, the 1.0 and the integer-bits comparator: the first
# must pass and the others fail. With the patched RTL standing for 1.0, the
# check must fail.
.PHONY: eco-boundary eco-boundary-fails

eco-boundary: $(ECO_SRC)/.patched
	$(PYTHON) eco/boundary_check.py --src $(ECO_SRC) --out $(ECO_BUILD)/boundary

eco-boundary-fails: $(ECO_SRC)/.patched
	! $(PYTHON) eco/boundary_check.py --src $(ECO_SRC) --out $(ECO_BUILD)/boundary_fails \
	  --as-1-0 $(ECO_SRC)/rtl

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The 1.0 synthesis settings, run on the patched copy in a build folder of
# its own.
eco-synth: $(ECO_SYNTH)/.done

$(ECO_SYNTH)/.done: $(ECO_SRC)/.patched flow/config.mk
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_SYNTH) RTL_FILES="$(ECO_SRC)/rtl/*.sv" synth
	touch $@

# The ECO's rules are left out of the make that the ECO calls in its own
# folder with the 1.0 rules, and of the one that builds the 1,250 MHz grade.
ifeq ($(filter $(ECO_FLOW) build/grade% build/compact% build/lp%,$(FLOW_BUILD)),)

# ------------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------------
# The two synthesized netlists are compared endpoint by endpoint: cones of
# equal structure are equal, random values tell most changed ones apart, and
# ABC's cec proves the rest equal or names one more that differs.
ECO_CHANGED  := $(ECO_BUILD)/changed

$(ECO_CHANGED)/transplant.tcl: $(ECO_SYNTH)/.done $(FLOW_BUILD)/1_synth.v eco/changed_registers.py
	@mkdir -p $(ECO_CHANGED)
	$(PYTHON) eco/changed_registers.py --old $(FLOW_BUILD)/1_synth.v --new $(ECO_SYNTH)/1_synth.v \
	  --out $(ECO_CHANGED) > $(ECO_CHANGED)/changed.log 2>&1 || { tail -n 20 $(ECO_CHANGED)/changed.log; exit 1; }
	grep "^changed" $(ECO_CHANGED)/changed.log

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# The stages follow the 1.0 hold repair: edit, place and route, extraction in
# a session of its own, hold and slew repair with the touched nets rerouted,
# then fill and the final views.
define eco_stage
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	FLOW_BUILD=$(ECO_FLOW) PROJECT_ROOT=$(CURDIR) $(2) \
	  $(OPENROAD) -exit -no_init -threads $(BACKEND_THREADS) $(1) \
	  > $(ECO_FLOW)/logs/$(3).log 2>&1 || { tail -n 30 $(ECO_FLOW)/logs/$(3).log; exit 1; }
	$(call unmatched_constraints,$(ECO_FLOW)/logs/$(3).log)
endef

.PHONY: eco-layout

eco-layout: $(ECO_FLOW)/6_final.gds

$(ECO_FLOW)/5_0_start.odb: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(ECO_FLOW)
	cp $< $@

$(ECO_FLOW)/5_1_transplant.odb: $(ECO_FLOW)/5_0_start.odb $(ECO_CHANGED)/transplant.tcl eco/transplant.tcl eco/layout_changes.tcl
	$(call eco_stage,eco/transplant.tcl,ECO_DATA=$(ECO_CHANGED)/transplant.tcl,5_1_transplant)
	$(PYTHON) eco/check_removed.py --config signoff/kindula_ddc_eco.toml --removed $(ECO_FLOW)/removed.txt || { rm -f $@; exit 1; }

$(ECO_FLOW)/5_1_transplant.spef: $(ECO_FLOW)/5_1_transplant.odb flow/extract.tcl
	$(call eco_stage,flow/extract.tcl,EXTRACT_STAGE=5_1_transplant,5_1_extract)

$(ECO_FLOW)/5_2_repair.odb: $(ECO_FLOW)/5_1_transplant.odb $(ECO_FLOW)/5_1_transplant.spef eco/repair.tcl eco/layout_changes.tcl constraints/func.sdc
	$(call eco_stage,eco/repair.tcl,,5_2_repair)

# ------------------------------------------------------------------------------
# Fill, final database, GDS and views
# ------------------------------------------------------------------------------
# The 1.0 rules for the GDS and the views serve the ECO's folder. The final
# database is named old to them, so that they never rebuild the 1.0 stages
# in that folder.
ECO_HANDOFF  := $(ECO_BUILD)/handoff
ECO_MAKE      = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) HANDOFF=$(ECO_HANDOFF) -o $(ECO_FLOW)/6_final.odb

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/5_2_repair.odb flow/final.tcl
	$(call eco_stage,flow/final.tcl,FINAL_INPUT=5_2_repair.odb,6_final)

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.odb
	rm -f $@
	$(ECO_MAKE) $@

.PHONY: eco-handoff

eco-handoff: $(ECO_HANDOFF)/.done

$(ECO_HANDOFF)/.done: $(ECO_FLOW)/6_final.gds flow/views.tcl flow/corner.tcl flow/timing_model.tcl flow/boundary.tcl constraints/func.sdc constraints/shift.sdc
	rm -rf $(ECO_HANDOFF)
	$(ECO_MAKE) -o $(ECO_FLOW)/6_final.gds lef lib netlist spef sdc $(ECO_HANDOFF)/kindula_ddc.gds
	touch $@

handoff: eco-handoff

# ------------------------------------------------------------------------------
# Own checks on the ECO's layout
# ------------------------------------------------------------------------------
# The chains are those of 1.0: the ECO swaps no flop and stitches nothing.
# The stitched list is read, not the copy that the 1.0 shift simulation
# makes, since make signoff runs the two side by side.
# The four-state check and the scan shift simulation run from the patched
# copy, whose scripts build in build/eco/src/build.
.PHONY: eco-removed eco-scan-sim eco-xcheck eco-clock-report eco-clock-report-fails eco-loop-report eco-check-final eco-check-views

eco-removed: $(ECO_FLOW)/5_1_transplant.odb
	$(PYTHON) eco/check_removed.py --config signoff/kindula_ddc_eco.toml --removed $(ECO_FLOW)/removed.txt

eco-scan-sim: $(ECO_FLOW)/6_final.odb
	SCAN_DB=$(abspath $(ECO_FLOW)/6_final.odb) SCAN_CHAINS=$(abspath $(SCAN_OUT_DB:.odb=.chains)) $(ECO_SRC)/tb/scan/run.sh

eco-xcheck: $(ECO_SRC)/.patched
	$(ECO_SRC)/tb/four_state/run.sh

eco-clock-report eco-clock-report-fails eco-loop-report: eco-%: $(ECO_FLOW)/6_final.odb
	$(ECO_MAKE) $*

eco-check-final: $(ECO_FLOW)/6_final.odb
	cp $(ECO_SYNTH)/1_synth.v $(ECO_FLOW)/1_synth.v
	FLOW_BUILD=$(ECO_FLOW) PROJECT_ROOT=$(CURDIR) CHECK_DB=$(ECO_FLOW)/6_final.odb \
	  $(OPENROAD) -exit -no_init -threads 4 scripts/check_floorplan.tcl

eco-check-views: $(ECO_HANDOFF)/.done
	FLOW_BUILD=$(ECO_FLOW) HANDOFF=$(ECO_HANDOFF) VIEWS_CHECK=$(ECO_BUILD)/views_check VIEW_THREADS=$(VIEW_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) scripts/check_views.tcl

endif
