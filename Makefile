# ============================================================================
# Makefile : build, test and sign-off of the iqe block
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eu -o pipefail -c

SIGNOFF_CONFIG := signoff/iqe.toml

include tools/tools.mk
include flow/flow.mk
-include flow/backend.mk

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-test:
	python3 model/test_model.py

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

# Testbench, coverage, mutants and the lock on the RTL alone.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/function -j 8

# Constraints and taps on the placed design, before any tree or route.
signoff-early: $(FLOW_DIR)/3_4_detail.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_4_detail.def \
	    --out build/signoff/early -j 8

# Every check on the finished layout, after the project's own layout checks.
signoff: backend
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/iqe -j 8

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test signoff-function detail flow-check equiv equiv-clones signoff-early

.PHONY: model-test signoff-function signoff-early signoff ci
