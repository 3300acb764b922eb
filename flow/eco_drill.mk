# ============================================================================
# eco_drill.mk : metal-only ECO drills on the release database
# ============================================================================

# The router's command line (ROUTER_RUN) comes from the tool include.

# A drill names its patch (flow/eco/DRILL.eco), its folder and its
# sign-off configuration. Neither drill is released, and neither writes
# into the flow's own folder.
DRILL           ?= revision
ECO_PATCH       ?= flow/eco/$(DRILL).eco
ECO_ROOT        := $(BUILD_ROOT)/eco_drill
ECO_DIR         := $(ECO_ROOT)/$(DRILL)

# Start database and the synthesis it was built from, copied once into
# the drills' own folder, where sign-off's frozen check also reads them.
ECO_START       ?= $(FLOW_DIR)/final.odb
ECO_START_SYNTH ?= $(SYNTH_DIR)/iqe_synth.v
ECO_START_DIR   := $(ECO_ROOT)/start

# The RTL revision that each drill's netlist implements
DRILL_REVISION_revision := 2
DRILL_REVISION_spares   := 1
DRILL_REVISION  := $(DRILL_REVISION_$(DRILL))
DRILL_SIGNOFF   := signoff/$(BLOCK_NAME)_drill_$(DRILL).toml

# ----------------------------------------------------------------------------
# Start copy
# ----------------------------------------------------------------------------

$(ECO_START_DIR)/final.odb: $(ECO_START) $(ECO_START_SYNTH)
	mkdir -p $(@D)
	for view in def v spef; do \
	    cp $(basename $(ECO_START)).$$view $(@D)/final.$$view; \
	done
	cp $(ECO_START_SYNTH) $(@D)/iqe_synth.v
	cp $(ECO_START) $@

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

$(ECO_DIR)/final.odb: $(ECO_START_DIR)/final.odb $(ECO_PATCH) flow/metal_eco.tcl flow/platform.tcl flow/corners.tcl
	test -n "$(DRILL_REVISION)" || { echo "No drill $(DRILL)"; exit 1; }
	mkdir -p $(ECO_DIR)
	rm -f $(ECO_DIR)/final.*
	ECO_START=$< ECO_PATCH=$(ECO_PATCH) FLOW_DIR=$(ECO_DIR) \
	    $(ROUTER_RUN) -log $(ECO_DIR)/metal_eco.log flow/metal_eco.tcl > /dev/null \
	    || { tail -20 $(ECO_DIR)/metal_eco.log; rm -f $@; exit 1; }
	grep -E "^(Spare|Clock|Move|ECO|Route|Base|Patch):" $(ECO_DIR)/metal_eco.log
	cat $(ECO_DIR)/reports/metal_eco_start.rpt $(ECO_DIR)/reports/metal_eco.rpt

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/7_1_gds.py
	$(KLAYOUT_PYTHON) flow/7_1_gds.py $(ECO_DIR) > $(ECO_DIR)/7_1_gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/7_1_gds.log; exit 1; }
	tail -1 $(ECO_DIR)/7_1_gds.log

# ----------------------------------------------------------------------------
# Netlist and design description of the drill's revision
# ----------------------------------------------------------------------------

# A drill that changes the revision is proved against a synthesis of the
# RTL at that revision, made by the synthesis rule in the drill's own
# folder, and simulated with a design description whose define gives it,
# so that the testbench expects the new ID.
ifeq ($(DRILL_REVISION),1)
DRILL_SYNTH     := $(ECO_START_DIR)/iqe_synth.v
DRILL_DESIGN    := $(DESIGN_FILE)

eco-drill-synth: $(ECO_START_DIR)/final.odb
else
DRILL_SYNTH     := $(ECO_DIR)/synth/iqe_synth.v
DRILL_DESIGN    := $(ECO_DIR)/design.json

eco-drill-synth:
	$(MAKE) synth REVISION=$(DRILL_REVISION) SYNTH_DIR=$(ECO_DIR)/synth

$(DRILL_DESIGN): $(DESIGN_FILE) scripts/check_design_lanes.py
	mkdir -p $(@D)
	python3 -c "import json, sys; design = json.load(open(sys.argv[1])); \
	    design['defines'] = [d for d in design['defines'] if not d.startswith('IQE_REVISION=')] + ['IQE_REVISION=$(DRILL_REVISION)']; \
	    json.dump(design, open(sys.argv[2], 'w'), indent=2)" $< $@
	python3 scripts/check_design_lanes.py $@ --lanes $(LANES) --history-macros $(HISTORY_MACROS) \
	    --revision $(DRILL_REVISION) --sdc $(FUNC_SDC)
endif

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

eco-drill: $(ECO_DIR)/final.gds

# The patch alone, read and mapped on the start database, without edits
eco-drill-check: $(ECO_START_DIR)/final.odb $(ECO_PATCH) flow/metal_eco.tcl
	mkdir -p $(ECO_DIR)
	ECO_START=$< ECO_PATCH=$(ECO_PATCH) ECO_CHECK_ONLY=1 FLOW_DIR=$(ECO_DIR) \
	    $(ROUTER_RUN) -log $(ECO_DIR)/metal_eco_check.log flow/metal_eco.tcl > /dev/null \
	    || { grep -E "Error|patch" $(ECO_DIR)/metal_eco_check.log | tail -5; exit 1; }
	grep -E "^(Spare|Clock|Move|ECO):" $(ECO_DIR)/metal_eco_check.log

# The same reading of the spare patch with one input line dropped must
# fail on that input.
eco-drill-fault: $(ECO_START_DIR)/final.odb flow/eco/spares.eco flow/metal_eco.tcl
	mkdir -p $(ECO_ROOT)/fault
	grep -v "^pin  *stamp_oai/B2 " flow/eco/spares.eco > $(ECO_ROOT)/fault/spares.eco
	status=0; \
	ECO_START=$< ECO_PATCH=$(ECO_ROOT)/fault/spares.eco ECO_CHECK_ONLY=1 FLOW_DIR=$(ECO_ROOT)/fault \
	    $(ROUTER_RUN) -log $(ECO_ROOT)/fault/metal_eco_check.log flow/metal_eco.tcl > /dev/null || status=$$?; \
	[ $$status -ne 0 ] && grep -q "input stamp_oai/B2 is not given" $(ECO_ROOT)/fault/metal_eco_check.log \
	    || { echo "The ECO stage did not refuse the patch without stamp_oai/B2"; exit 1; }
	grep -o "patch .* is not given" $(ECO_ROOT)/fault/metal_eco_check.log

# A run with SEED draws other DRC windows and keeps its own folder, so
# that the runs of several seeds stand side by side.
eco-drill-signoff: $(ECO_DIR)/final.gds eco-drill-synth $(DRILL_DESIGN)
	signoff run $(DRILL_SIGNOFF) --out $(ECO_DIR)/signoff$(if $(SEED),_seed$(SEED)) -j 4 \
	    $(if $(ONLY),--only $(ONLY)) $(if $(SEED),--seed $(SEED))

# ----------------------------------------------------------------------------
# DRC windows over the patch
# ----------------------------------------------------------------------------

# Sign-off's DRC reads a draw of 10 um windows, so a drill is DRC-clean
# only where the windows of its passing runs hold every rerouted net. Each
# seed's run is stopped as soon as its windows are cut, and the fewest
# seeds that read the whole patch are written to seeds.txt.
DRILL_WINDOWS   := $(ECO_DIR)/windows
SEEDS           ?= $(shell seq 1 30)
DRC_SEEDS       ?= $(shell cat $(DRILL_WINDOWS)/seeds.txt 2>/dev/null)
DRILL_COVER     := $(KLAYOUT_PYTHON) scripts/drc_windows.py --def $(ECO_DIR)/final.def \
                   --start $(ECO_START_DIR)/final.def --frozen $(ECO_DIR)/signoff/report.json \
                   --passed $(foreach seed,$(DRC_SEEDS),$(ECO_DIR)/signoff_seed$(seed)/drc)

eco-drill-windows: $(ECO_DIR)/final.gds $(ECO_START_DIR)/final.odb
	$(KLAYOUT_PYTHON) scripts/drc_seeds.py --config $(DRILL_SIGNOFF) --def $(ECO_DIR)/final.def \
	    --start $(ECO_START_DIR)/final.def --out $(DRILL_WINDOWS) --seeds $(SEEDS)

# After eco-drill-signoff ONLY=drc SEED=N for each seed in DRC_SEEDS, and
# the drill's own run with its frozen check
eco-drill-cover: $(ECO_DIR)/final.def $(ECO_START_DIR)/final.odb
	test -n "$(DRC_SEEDS)" || { echo "No seeds in $(DRILL_WINDOWS)/seeds.txt or DRC_SEEDS"; exit 1; }
	mkdir -p $(DRILL_WINDOWS)
	$(DRILL_COVER) | tee $(DRILL_WINDOWS)/cover.txt

# The same cover with a made-up net in the list, then with the cell that
# holds the most of the patch left unread, must fail on that fault.
eco-drill-cover-fault: $(ECO_DIR)/final.def $(ECO_START_DIR)/final.odb
	test -n "$(DRC_SEEDS)" || { echo "No seeds in $(DRILL_WINDOWS)/seeds.txt or DRC_SEEDS"; exit 1; }
	mkdir -p $(DRILL_WINDOWS)
	for fault in unknown-net unread-window; do \
	    status=0; \
	    $(DRILL_COVER) --plant $$fault > $(DRILL_WINDOWS)/cover_$$fault.log || status=$$?; \
	    grep -E "^(planted|FAIL|ERROR)" $(DRILL_WINDOWS)/cover_$$fault.log; \
	    case $$fault in \
	        unknown-net)   expected="2 ERROR drc windows: the drill DEF has no net planted_unknown_net" ;; \
	        unread-window) expected="1 FAIL .* rerouted nets lie partly outside the windows read" ;; \
	    esac; \
	    echo "$$status $$(grep -E '^(FAIL|ERROR)' $(DRILL_WINDOWS)/cover_$$fault.log)" | grep -q "^$$expected" \
	        || { echo "The cover check did not fail on the planted fault $$fault"; exit 1; }; \
	done

# The window grid's tolerance on cuts made up around seed 3's window61 of
# the release 1.5 spare drill. Shapes within half a grid step of a cell
# edge must be read, and those a step or more outside must be refused.
drc-windows-grid:
	$(KLAYOUT_PYTHON) scripts/drc_windows_test.py

.PHONY: eco-drill eco-drill-synth eco-drill-check eco-drill-fault eco-drill-signoff \
        eco-drill-windows eco-drill-cover eco-drill-cover-fault drc-windows-grid
