# ============================================================================
# Makefile : build, test and sign-off of the iqe block
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eu -o pipefail -c

# The level to build, the one build variable. It chooses the design file,
# sign-off configuration, limits, constraints, build folder and document
# suffix, and the lane count and history macros follow from it:
#   iqe      one lane at 941 ps, in build/
#   iqe_l2   the two-lane derivative at 941 ps, in build/iqe_l2/
#   iqe_1g2  the one-lane speed grade at 833 ps, in build/iqe_1g2/
#   iqe_h1   the one-lane cost-down derivative at 941 ps, with the window
#            history in one 256x256 macro, in build/iqe_h1/
# The lane count and the history macro count reach synthesis, the
# equivalence reference, the simulator and the hand-off through the project
# defines IQE_LANES and IQE_HISTORY_MACROS.
LEVEL          ?= iqe
ifeq ($(origin LANES),command line)
$(error LANES follows from LEVEL: give LEVEL=iqe, iqe_l2, iqe_1g2 or iqe_h1)
endif
ifeq ($(origin HISTORY_MACROS),command line)
$(error HISTORY_MACROS follows from LEVEL: give LEVEL=iqe, iqe_l2, iqe_1g2 or iqe_h1)
endif
ifeq ($(LEVEL),iqe)
LANES          := 1
HISTORY_MACROS := 3
BUILD_ROOT     := build
DOC_SUFFIX     :=
LEVEL_SDC      := iqe
else ifeq ($(LEVEL),iqe_l2)
LANES          := 2
HISTORY_MACROS := 3
BUILD_ROOT     := build/iqe_l2
DOC_SUFFIX     := _l2
LEVEL_SDC      := iqe
else ifeq ($(LEVEL),iqe_1g2)
LANES          := 1
HISTORY_MACROS := 3
BUILD_ROOT     := build/iqe_1g2
DOC_SUFFIX     := _1g2
LEVEL_SDC      := iqe_1g2
else ifeq ($(LEVEL),iqe_h1)
LANES          := 1
HISTORY_MACROS := 1
BUILD_ROOT     := build/iqe_h1
DOC_SUFFIX     := _h1
LEVEL_SDC      := iqe
else
$(error LEVEL = $(LEVEL) is not built, only iqe, iqe_l2, iqe_1g2 and iqe_h1)
endif
BLOCK_NAME     := $(LEVEL)
export LEVEL LANES HISTORY_MACROS

# The window history's macro, whose views the tools read: three 64x256, or
# one 256x256
HISTORY_VIEW   := $(if $(filter 1,$(HISTORY_MACROS)),fakeram7_256x256,fakeram7_64x256)
export HISTORY_VIEW

# Each mode's constraints of the level: iqe, iqe_l2 and iqe_h1 share them,
# and the speed grade's are generated from them (scripts/level_constraints.py).
FUNC_SDC       := constraints/$(LEVEL_SDC)_func.sdc
SHIFT_SDC      := constraints/$(LEVEL_SDC)_shift.sdc
export LEVEL_SDC

# Metal revision that ID[7:0] reads, 1 at release. Like LANES it reaches
# synthesis, the equivalence reference, the simulator and the testbench,
# through the project define IQE_REVISION.
REVISION       ?= 1
export REVISION

SIGNOFF_CONFIG := signoff/$(BLOCK_NAME).toml
DESIGN_FILE    := $(if $(filter iqe,$(LEVEL)),design.json,design$(DOC_SUFFIX).json)
SIGNOFF_DIR    := $(BUILD_ROOT)/signoff
SIGNOFF_JOBS   ?= 4

include tools/tools.mk
include flow/flow.mk
-include flow/backend.mk
include flow/eco_drill.mk
include flow/power_trace.mk
include tests/lockstep.mk

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-test:
	python3 model/test_model.py

# The sign-off design description must build the same lane count, history
# macros and revision.
design-lanes:
	python3 scripts/check_design_lanes.py $(DESIGN_FILE) --lanes $(LANES) --history-macros $(HISTORY_MACROS) \
	    --revision $(REVISION) --sdc $(FUNC_SDC)

# The speed grade's constraints must be what their generator makes of the
# block's, so that both grades keep every constraint but the periods alike.
level-constraints:
	python3 scripts/level_constraints.py --check

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

# Testbench, coverage, mutants and the lock on the RTL alone.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_DIR)/function -j $(SIGNOFF_JOBS)

# Constraints and taps on the placed design, before any tree or route.
signoff-early: $(FLOW_DIR)/3_4_detail.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_4_detail.def \
	    --out $(SIGNOFF_DIR)/early -j $(SIGNOFF_JOBS)

# Every check on the finished layout, after the project's own layout checks.
signoff: backend
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(BLOCK_NAME) -j $(SIGNOFF_JOBS)

# Macro clock edges over the workload on the placed netlist, with the
# check's two planted faults. The release runs it on the final netlist.
macro-edges-placed: detail
	$(MAKE) macro-edges macro-edges-fault MACRO_EDGES_NETLIST=$(FLOW_DIR)/3_4_detail.v

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test design-lanes level-constraints drc-windows-grid signoff-function detail flow-check equiv equiv-clones signoff-early \
    macro-edges-placed $(if $(filter 1,$(HISTORY_MACROS)),lockstep lockstep-fault)

# The test command: every level in a folder of its own, each level's output
# kept together. Each level runs sign-off checks at four jobs, and no more
# than two sign-off runs may share the machine, so two levels run side by
# side, the router and synthesis at four threads each.
LEVELS         := iqe iqe_l2 iqe_1g2 iqe_h1
TEST_JOBS      := 2

test:
	$(MAKE) -j $(TEST_JOBS) --output-sync=recurse $(addprefix test-,$(LEVELS))

# The folders that the includes export are dropped, so that each level
# sets its own from its build folder and none builds into another's.
$(addprefix test-,$(LEVELS)): test-%:
	env -u SYNTH_DIR -u FLOW_DIR -u PLACED_ODB -u HOLD_ENDS -u CHECK_DIR \
	    $(MAKE) ci LEVEL=$* THREADS=4 SIGNOFF_JOBS=4

.PHONY: model-test design-lanes level-constraints signoff-function signoff-early signoff macro-edges-placed ci test \
        $(addprefix test-,$(LEVELS))
