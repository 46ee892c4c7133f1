# ============================================================================
# Makefile : Pilica-ILM build, tests and sign-off
# ============================================================================

LEVELS  := ilm_slice ilm_expansion pilica_ilm
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: all test cases cases-check bench signoff-function early ci

all: test

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------

test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# ----------------------------------------------------------------------------
# Sign-off groups that need only the sources
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/pilica_ilm.toml --only lock,design,bench

signoff-function:
	for level in $(LEVELS); do $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench || exit 1; done

-include flow/flow.mk
