# ============================================================================
# Makefile : build, test and sign-off of the iqe block
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eu -o pipefail -c

# Lanes of the moment array. The one build variable that names the block:
# 1 builds iqe in build/, 2 the two-lane derivative iqe_l2 in build/iqe_l2/.
# It reaches synthesis, the equivalence reference, the simulator and the
# hand-off through the project define IQE_LANES.
LANES          ?= 1
ifeq ($(LANES),1)
BLOCK_NAME     := iqe
BUILD_ROOT     := build
else ifeq ($(LANES),2)
BLOCK_NAME     := iqe_l2
BUILD_ROOT     := build/iqe_l2
else
$(error LANES = $(LANES) is not built, only 1 and 2)
endif
export LANES

# Metal revision that ID[7:0] reads, 1 at release. Like LANES it reaches
# synthesis, the equivalence reference, the simulator and the testbench,
# through the project define IQE_REVISION.
REVISION       ?= 1
export REVISION

# Committed documents of the derivative end in _l2.
DOC_SUFFIX     := $(if $(filter 1,$(LANES)),,_l$(LANES))

SIGNOFF_CONFIG := signoff/$(BLOCK_NAME).toml
DESIGN_FILE    := $(if $(filter 1,$(LANES)),design.json,design_l2.json)
SIGNOFF_DIR    := $(BUILD_ROOT)/signoff

include tools/tools.mk
include flow/flow.mk
-include flow/backend.mk
include flow/eco_drill.mk
include flow/power_trace.mk

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-test:
	python3 model/test_model.py

# The sign-off design description must build the same lane count and
# revision.
design-lanes:
	python3 scripts/check_design_lanes.py $(DESIGN_FILE) --lanes $(LANES) --revision $(REVISION)

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

# Testbench, coverage, mutants and the lock on the RTL alone.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_DIR)/function -j 8

# Constraints and taps on the placed design, before any tree or route.
signoff-early: $(FLOW_DIR)/3_4_detail.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_4_detail.def \
	    --out $(SIGNOFF_DIR)/early -j 8

# Every check on the finished layout, after the project's own layout checks.
signoff: backend
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(BLOCK_NAME) -j 8

# Macro clock edges over the workload on the placed netlist, with the
# check's two planted faults. The release runs it on the final netlist.
macro-edges-placed: detail
	$(MAKE) macro-edges macro-edges-fault MACRO_EDGES_NETLIST=$(FLOW_DIR)/3_4_detail.v

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test design-lanes signoff-function detail flow-check equiv equiv-clones signoff-early \
    macro-edges-placed

# The test command: both sizes, the block and the two-lane derivative
test:
	$(MAKE) ci LANES=1
	$(MAKE) ci LANES=2

.PHONY: model-test design-lanes signoff-function signoff-early signoff macro-edges-placed ci test
