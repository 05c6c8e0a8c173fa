# ============================================================================
# Makefile : Kindula-DDC build, checks and hand-off views
# ============================================================================

SIGNOFF_CONFIG := signoff/kindula_ddc.toml
PYTHON         ?= python3

.PHONY: all cases model-check xcheck bench ci signoff clean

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
