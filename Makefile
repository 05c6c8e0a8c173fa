# ============================================================================
# Makefile : Kindula-DDC build, checks and hand-off views
# ============================================================================

SIGNOFF_CONFIG := signoff/kindula_ddc.toml
PYTHON         ?= python3
FLOW_BUILD     ?= build/flow

.PHONY: all cases model-check xcheck bench ci signoff release-layouts check-final clean readme-picture

all: place

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------
cases:
	$(PYTHON) model/generate_cases.py

model-check:
	$(PYTHON) model/check_model.py

# ----------------------------------------------------------------------------
# Own simulations
# ----------------------------------------------------------------------------
xcheck:
	tb/four_state/run.sh

# ----------------------------------------------------------------------------
# Sign-off command, function group only
# ----------------------------------------------------------------------------
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# ----------------------------------------------------------------------------
# Full sign-off, from the routed layout and its views
# ----------------------------------------------------------------------------
# The floorplan, Vt, pin and layer targets held on the final layout.
check-final: $(FLOW_BUILD)/6_final.odb
	FLOW_BUILD=$(FLOW_BUILD) PROJECT_ROOT=$(CURDIR) CHECK_DB=$(FLOW_BUILD)/6_final.odb \
	  openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

# The layouts of the 1,125 MHz grade (1.0, then the 1.1 ECO) are built beside
# those of the 1,250 MHz grade, the compact derivative and the low-power
# build. Each stage has
# its own thread count, so the results do not depend on what runs beside it.
signoff:
	$(MAKE) --no-print-directory -j 4 release-layouts
	scripts/signoff.sh

release-layouts: final handoff eco-layout grade-layout compact-layout lp-layout

# ----------------------------------------------------------------------------
# Released layouts
# ----------------------------------------------------------------------------
# The final DEF and netlists of 1.0, 1.1, the grade, the compact and the
# low-power build against the digests of run r44.
.PHONY: check-digests check-digests-fails

check-digests:
	$(PYTHON) scripts/check_digests.py

# The check must fail on a scratch copy where the 1.1, grade, compact and
# low-power netlists each differ in one instance name.
DIGEST_FAULT := build/digest_fault

check-digests-fails:
	rm -rf $(DIGEST_FAULT)
	mkdir -p $(DIGEST_FAULT)/build/flow $(DIGEST_FAULT)/build/eco/flow $(DIGEST_FAULT)/build/grade/flow \
	  $(DIGEST_FAULT)/build/compact/flow $(DIGEST_FAULT)/build/lp/flow
	ln -s $(CURDIR)/build/flow/6_final.def $(CURDIR)/build/flow/6_final.v $(DIGEST_FAULT)/build/flow/
	for layout in eco grade compact lp; do \
	  ln -s $(CURDIR)/build/$$layout/flow/6_final.def $(DIGEST_FAULT)/build/$$layout/flow/ || exit 1; \
	  sed '0,/ _[0-9]*_ (/s// _changed_ (/' build/$$layout/flow/6_final.v > $(DIGEST_FAULT)/build/$$layout/flow/6_final.v; \
	  ! cmp -s build/$$layout/flow/6_final.v $(DIGEST_FAULT)/build/$$layout/flow/6_final.v || exit 1; \
	done
	! $(PYTHON) scripts/check_digests.py --root $(DIGEST_FAULT) > $(DIGEST_FAULT)/check.log
	grep "^FAIL build/eco/flow/6_final.v" $(DIGEST_FAULT)/check.log
	grep "^FAIL build/grade/flow/6_final.v" $(DIGEST_FAULT)/check.log
	grep "^FAIL build/compact/flow/6_final.v" $(DIGEST_FAULT)/check.log
	grep "^FAIL build/lp/flow/6_final.v" $(DIGEST_FAULT)/check.log
	grep -c "^PASS" $(DIGEST_FAULT)/check.log | grep -qx 6

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

include flow/flow.mk
include flow/unit_size.mk
include flow/backend.mk
include flow/handoff.mk
include eco/eco.mk
include grade/grade.mk
include compact/compact.mk
include lp/lp.mk
include flow/top_clock.mk
include tb/checks.mk

# ----------------------------------------------------------------------------
# Layout picture of the README
# ----------------------------------------------------------------------------
PICTURE_DB  ?= build/flow/3_3_detail_place.odb
PICTURE_PNG ?= doc/images/placed.png

readme-picture:
	@mkdir -p build/picture
	LAYOUT_DB=$(PICTURE_DB) LAYOUT_LIST=build/picture/cells.txt openroad -exit -no_init scripts/layout_picture.tcl > build/picture/list.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd cells=build/picture/cells.txt -rd picture=$(PICTURE_PNG)
