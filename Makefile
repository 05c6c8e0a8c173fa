# ============================================================================
# Makefile : Kindula-DDC build, checks and hand-off views
# ============================================================================

SIGNOFF_CONFIG := signoff/kindula_ddc.toml
PYTHON         ?= python3

.PHONY: all cases model-check xcheck bench ci signoff clean readme-picture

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
# Landing checks
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

include flow/flow.mk

# ----------------------------------------------------------------------------
# Layout picture of the README
# ----------------------------------------------------------------------------
PICTURE_DB ?= build/flow/3_3_detail_place.odb

readme-picture:
	@mkdir -p build/picture
	LAYOUT_DB=$(PICTURE_DB) LAYOUT_LIST=build/picture/cells.txt openroad -exit -no_init scripts/layout_picture.tcl > build/picture/list.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd cells=build/picture/cells.txt -rd picture=doc/images/placed.png
