# ============================================================================
# Makefile : Kindula-DDC build, checks and hand-off views
# ============================================================================

SIGNOFF_CONFIG := signoff/kindula_ddc.toml
PYTHON         ?= python3

.PHONY: all cases model-check xcheck bench ci signoff check-final clean readme-picture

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
check-final: build/flow/6_final.odb
	FLOW_BUILD=build/flow PROJECT_ROOT=$(CURDIR) CHECK_DB=build/flow/6_final.odb \
	  openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

signoff: final handoff eco-layout
	scripts/signoff.sh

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

# ----------------------------------------------------------------------------
# Layout picture of the README
# ----------------------------------------------------------------------------
PICTURE_DB ?= build/flow/3_3_detail_place.odb

readme-picture:
	@mkdir -p build/picture
	LAYOUT_DB=$(PICTURE_DB) LAYOUT_LIST=build/picture/cells.txt openroad -exit -no_init scripts/layout_picture.tcl > build/picture/list.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd cells=build/picture/cells.txt -rd picture=doc/images/placed.png
