# ============================================================================
# backend.mk : clock tree, routing, ECO, GDS, hand-off and layout checks
# ============================================================================

# The router's command line (ROUTER_RUN) and the simulator's come from the
# tool includes.
-include tools/simulation.mk

PLACED_ODB     ?= $(FLOW_DIR)/3_4_detail.odb
export PLACED_ODB

# Ends that sign-off read short of the hold aim, which the ECO stage pads
# further (scripts/hold_ends.py)
HOLD_ENDS      ?= $(wildcard flow/eco/hold_ends_$(BLOCK_NAME).tsv)
export HOLD_ENDS
STAMP_DIR      := $(FLOW_DIR)/stamps
CHECK_DIR      ?= $(BUILD_ROOT)/checks
export CHECK_DIR
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
KIT_VERILOG    := $(FLOW_HOME)/platforms/asap7/verilog

BACKEND_COMMON := flow/platform.tcl flow/corners.tcl $(FUNC_SDC) scripts/hold_census.tcl \
                  $(ROUTER_OPTIONS)

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the inputs' hashes and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

define run_stage
	$(ROUTER_RUN) -log $(FLOW_DIR)/$(1).log flow/$(1).tcl > /dev/null \
	    || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
	cat $(FLOW_DIR)/reports/$(1).rpt 2>/dev/null || true
endef

$(STAMP_DIR)/4_1_cts: $(PLACED_ODB) flow/4_1_cts.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)
$(STAMP_DIR)/5_1_global_route: $(FLOW_DIR)/4_1_cts.odb flow/5_1_global_route.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)
$(STAMP_DIR)/5_2_detail_route: $(FLOW_DIR)/5_1_global_route.odb flow/5_2_detail_route.tcl $(BACKEND_COMMON) FORCE
	$(content_stamp)
$(STAMP_DIR)/6_1_eco: $(FLOW_DIR)/5_2_detail_route.odb flow/6_1_eco.tcl $(BACKEND_COMMON) $(HOLD_ENDS) FORCE
	$(content_stamp)
$(STAMP_DIR)/7_1_gds: $(FLOW_DIR)/final.def flow/7_1_gds.py FORCE
	$(content_stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(FLOW_DIR)/4_1_cts.odb: $(STAMP_DIR)/4_1_cts
	$(call run_stage,4_1_cts)
	grep -E "^(Scan enable|Macro clocks|Tree balance|Trees)" $(FLOW_DIR)/4_1_cts.log || true

$(FLOW_DIR)/5_1_global_route.odb: $(STAMP_DIR)/5_1_global_route
	$(call run_stage,5_1_global_route)

$(FLOW_DIR)/5_2_detail_route.odb: $(STAMP_DIR)/5_2_detail_route
	$(call run_stage,5_2_detail_route)
	grep -E "^Route:" $(FLOW_DIR)/5_2_detail_route.log || true

$(FLOW_DIR)/final.odb: $(STAMP_DIR)/6_1_eco
	$(call run_stage,6_1_eco)
	grep -E "^(ECO|Route):" $(FLOW_DIR)/6_1_eco.log || true

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/final.gds: $(STAMP_DIR)/7_1_gds
	$(KLAYOUT_PYTHON) flow/7_1_gds.py $(FLOW_DIR) > $(FLOW_DIR)/7_1_gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/7_1_gds.log; exit 1; }
	tail -1 $(FLOW_DIR)/7_1_gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views are taken from the final database in LAYOUT_DIR, which is the
# flow's own folder unless a copy of a routed run is named.
LAYOUT_DIR     ?= $(FLOW_DIR)
HANDOFF_DIR    ?= $(BUILD_ROOT)/handoff
HANDOFF_VIEWS  := iqe.gds iqe.v iqe.lef iqe_slow.lib iqe_fast.lib iqe.spef \
                  iqe_func.sdc iqe_shift.sdc pin_order.txt views.txt
HANDOFF_WORK   := $(HANDOFF_DIR)/work

HANDOFF_MODES  := func shift
HANDOFF_JOBS   ?= 2

$(HANDOFF_WORK)/views.in: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef \
                          $(HANDOFF_DIR)/iqe_func.sdc flow/7_2_views.tcl $(BACKEND_COMMON) always
	$(input_stamp)

# Each mode's constraints as the top level applies them. They stand alone:
# no driving cells, which the top replaces by its real drivers, clocks
# propagated, and every port budget counted from a register clock pin that
# the final layout places at the mean register arrival at SS and FF.
$(HANDOFF_DIR)/iqe_%.sdc $(HANDOFF_WORK)/reference_pins_%.tsv &: constraints/$(LEVEL_SDC)_%.sdc \
        $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef scripts/handoff_sdc.tcl flow/platform.tcl flow/corners.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_MODE=$* LAYOUT_DIR=$(LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(ROUTER_RUN) -log $(HANDOFF_WORK)/handoff_sdc_$*.log scripts/handoff_sdc.tcl > /dev/null \
	    || { tail -20 $(HANDOFF_WORK)/handoff_sdc_$*.log; exit 1; }
	grep "^Reference:" $(HANDOFF_WORK)/handoff_sdc_$*.log

# Every port's worst setup and hold slack with the hand-off constraints and
# sign-off's driving cells, against the block's own constraints, one router
# session for each mode, corner and set of constraints.
HANDOFF_TIMING := python3 scripts/check_handoff_timing.py --router "$(ROUTER_RUN)" --level-sdc $(LEVEL_SDC) \
                  --layout $(LAYOUT_DIR) --handoff $(HANDOFF_DIR) --jobs $(HANDOFF_JOBS)

$(HANDOFF_WORK)/timing.ok: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/iqe_$(mode).sdc constraints/$(LEVEL_SDC)_$(mode).sdc) \
                           $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef scripts/handoff_timing.tcl \
                           scripts/check_handoff_timing.py flow/platform.tcl flow/corners.tcl
	rm -f $@
	$(HANDOFF_TIMING) --work $(HANDOFF_WORK)/timing | tee $(HANDOFF_WORK)/timing.log
	touch $@

# The same check on a copy of the functional constraints with one budget
# raised, which it must fail on that budget's ports alone.
handoff-check-mutant: $(HANDOFF_DIR)/iqe_func.sdc $(FUNC_SDC) \
                      $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef
	$(HANDOFF_TIMING) --work $(HANDOFF_WORK)/mutant --mutant | tee $(HANDOFF_WORK)/mutant.log

# One router session for each corner, so that neither view takes the other
# corner's delays.
$(HANDOFF_DIR)/iqe_slow.lib $(HANDOFF_DIR)/iqe_fast.lib $(HANDOFF_WORK)/iqe_blocked.lef &: \
        $(HANDOFF_WORK)/views.in
	for corner in slow fast; do \
	    VIEW_CORNER=$$corner LAYOUT_DIR=$(LAYOUT_DIR) VIEW_DIR=$(HANDOFF_DIR) VIEW_WORK=$(HANDOFF_WORK) $(ROUTER_RUN) \
	        -log $(HANDOFF_WORK)/views_$$corner.log flow/7_2_views.tcl > /dev/null \
	        || { tail -20 $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
	done

$(HANDOFF_DIR)/iqe.lef: $(HANDOFF_WORK)/iqe_blocked.lef scripts/open_supply_pins.py
	python3 scripts/open_supply_pins.py M9 $< $@

$(HANDOFF_DIR)/iqe.gds: $(LAYOUT_DIR)/final.gds
$(HANDOFF_DIR)/iqe.v: $(LAYOUT_DIR)/final.v
$(HANDOFF_DIR)/iqe.spef: $(LAYOUT_DIR)/final.spef
$(HANDOFF_DIR)/pin_order.txt: doc/pin_order.txt
$(addprefix $(HANDOFF_DIR)/,iqe.gds iqe.v iqe.spef pin_order.txt):
	mkdir -p $(@D)
	cp $< $@

# Every level's views carry the module name iqe, so each set names its
# level, lane count, history macros and outline, the last taken from the
# layout. The level's entries are a stamp of their own, so that a file
# written for another level or without one of them is written again.
$(HANDOFF_WORK)/level.in: always
	@mkdir -p $(@D)
	@echo "block $(BLOCK_NAME) lanes $(LANES) history_macros $(HISTORY_MACROS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/views.txt: $(LAYOUT_DIR)/final.def $(HANDOFF_WORK)/level.in
	mkdir -p $(@D)
	awk -v lanes=$(LANES) -v history=$(HISTORY_MACROS) -v block=$(BLOCK_NAME) \
	    '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	     /^DIEAREA/ { printf "# Hand-off views of %s, written by make handoff\nmodule iqe\nblock %s\nlanes %d\n", \
	                  block, block, lanes; \
	                  printf "history_macros %d\noutline %.3f x %.3f um\n", \
	                  history, ($$7 - $$3) / units, ($$8 - $$4) / units; exit }' $< > $@
	grep -q "^outline" $@ || { echo "No outline in $<"; rm -f $@; exit 1; }

# The views are held to the layout, the pin order and each other, and the
# fast view must carry the fast corner's clock-to-output.
$(HANDOFF_WORK)/handoff.ok: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(LAYOUT_DIR)/final.def \
                            scripts/check_handoff.py
	rm -f $@
	python3 scripts/check_handoff.py --views $(HANDOFF_DIR) --def $(LAYOUT_DIR)/final.def \
	    --pin-order doc/pin_order.txt --block $(BLOCK_NAME) --lanes $(LANES) \
	    --history-macros $(HISTORY_MACROS) | tee $(HANDOFF_WORK)/check.log
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS) > checksums.sha256
	touch $@

# ----------------------------------------------------------------------------
# Cloning table
# ----------------------------------------------------------------------------

# The table names the run and commit that built the layout, which must be
# given, for example make cloning-table RUN=004 COMMIT=50f6bbe.
CLONING_DIR    ?= $(BUILD_ROOT)/cloning
CLONE_INPUTS   := $(LAYOUT_DIR)/3_1_place.odb $(LAYOUT_DIR)/3_2_clone.tsv \
                  $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef

cloning-table: $(CLONE_INPUTS) scripts/clone_figures.tcl scripts/cloning_table.py
	test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "cloning-table needs RUN=NNN and COMMIT=HASH"; exit 1; }
	mkdir -p $(CLONING_DIR)
	for database in placed routed; do \
	    FIGURES_DATABASE=$$database FIGURES_OUT=$(CLONING_DIR)/$$database.tsv LAYOUT_DIR=$(LAYOUT_DIR) \
	        $(ROUTER_RUN) -log $(CLONING_DIR)/$$database.log scripts/clone_figures.tcl > /dev/null \
	        || { tail -5 $(CLONING_DIR)/$$database.log; exit 1; }; \
	    grep "^Clone figures" $(CLONING_DIR)/$$database.log; \
	done
	python3 scripts/cloning_table.py --clone-table $(LAYOUT_DIR)/3_2_clone.tsv \
	    --placed $(CLONING_DIR)/placed.tsv --routed $(CLONING_DIR)/routed.tsv \
	    --run $(RUN) --commit $(COMMIT) --block $(BLOCK_NAME) --output doc/cloning$(DOC_SUFFIX).rst

$(FLOW_DIR)/3_2_clone.tsv: $(FLOW_DIR)/3_2_clone.odb

# ----------------------------------------------------------------------------
# Integration notes
# ----------------------------------------------------------------------------

# Each level's notes are written from the release build and name the run
# and commit that built the layout, for example make integration-notes
# RUN=014 COMMIT=e42d8fb. The notes of iqe_l2, iqe_1g2 and iqe_h1 compare
# with the block iqe of the same build unless BLOCK_HANDOFF and the rest name
# another. PREVIOUS_HANDOFF, PREVIOUS_RUN and PREVIOUS_COMMIT add the change
# of the clock insertion delays since an earlier release of the same level.
#
# The target lists no layout or view as a prerequisite, so that it never
# rebuilds a stage or the views of a released database. A missing input
# stops the script instead.
NOTES_LEFS     := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef $(HISTORY_VIEW).lef)
SIGNOFF_REPORT ?= build/signoff/$(BLOCK_NAME)/report.json
CROSSING_LOG   ?= $(CHECK_DIR)/crossing_window.log
BLOCK_HANDOFF  ?= build/handoff
BLOCK_CROSSING ?= build/checks/crossing_window.log
BLOCK_RUN      ?= $(RUN)
BLOCK_COMMIT   ?= $(COMMIT)

NOTES           = python3 scripts/integration_notes.py --layout $(LAYOUT_DIR) --handoff $(HANDOFF_DIR) \
                  --crossing $(CROSSING_LOG) --scan-chains $(CHECK_DIR)/scan/chains.log \
                  --spares-log $(CHECK_DIR)/spares.log --clock-trees $(CHECK_DIR)/check_clock_trees.log \
                  $(foreach lef,$(NOTES_LEFS),--lef $(lef)) --level $(LEVEL) --pin-order doc/pin_order.txt \
                  --signoff-report $(SIGNOFF_REPORT) \
                  $(if $(filter-out iqe,$(LEVEL)),--block-handoff $(BLOCK_HANDOFF) --block-crossing $(BLOCK_CROSSING) \
                      --block-run $(BLOCK_RUN) --block-commit $(BLOCK_COMMIT)) \
                  $(if $(PREVIOUS_HANDOFF),--previous-handoff $(PREVIOUS_HANDOFF) \
                      --previous-run $(PREVIOUS_RUN) --previous-commit $(PREVIOUS_COMMIT)) \
                  --run $(RUN) --commit $(COMMIT)

integration-notes: scripts/integration_notes.py scripts/feed_points.py
	test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "integration-notes needs RUN=NNN and COMMIT=HASH"; exit 1; }
	$(NOTES) --output doc/integration$(DOC_SUFFIX).rst

# The same inputs with the spare cells left out of the final DEF as it is
# read, which the script must refuse with a message naming the spares.
integration-notes-fault: scripts/integration_notes.py scripts/feed_points.py
	test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "integration-notes-fault needs RUN=NNN and COMMIT=HASH"; exit 1; }
	work=$$(mktemp -d) && trap 'rm -rf $$work' EXIT; \
	if $(NOTES) --plant no-spares --output $$work/notes.rst > $$work/notes.log 2>&1; then \
	    echo "FAIL: notes written from a final DEF without spare cells"; exit 1; \
	fi; \
	cat $$work/notes.log; \
	grep -q "no spare cells" $$work/notes.log || { echo "FAIL: the script stopped for another reason"; exit 1; }; \
	echo "PASS: the notes refuse a final DEF without spare cells"

.PHONY: integration-notes integration-notes-fault

# Picture of the routed block, as for the placed one.
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/final_picture.log; exit 1; }

# Small picture of the routed block for the README, about 380 pixels wide.
doc-picture: $(FLOW_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$(CURDIR)/doc/layout_routed$(DOC_SUFFIX).png LAYOUT_RESOLUTION=0.4 \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/doc_picture.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/doc_picture.log; exit 1; }
	test -s doc/layout_routed$(DOC_SUFFIX).png || { echo "No picture written"; exit 1; }

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

CHECK_TCL      := check_sinks check_slvt check_clock_trees check_utilization

# A check leaves its log in any case and a stamp only when it passes.
$(CHECK_DIR)/%.ok: scripts/%.tcl $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef
	mkdir -p $(CHECK_DIR)
	$(ROUTER_RUN) -log $(CHECK_DIR)/$*.log scripts/$*.tcl > /dev/null \
	    || { grep -E "^(Fault|FAIL|Sinks|SLVT|Utilization|Trees at|Macro )" $(CHECK_DIR)/$*.log; exit 1; }
	grep -E "^(PASS|Sinks:|SLVT:|Utilization:|Trees at|Macro )" $(CHECK_DIR)/$*.log
	touch $@

# Spare groups and revision cells on the final layout, where no stage
# after placement may have moved or rewired them.
$(CHECK_DIR)/spares.ok: $(FLOW_DIR)/final.def $(FLOW_DIR)/2_3_spares.def scripts/check_spares.py flow/platform.tcl
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_spares.py --placed $(FLOW_DIR)/final.def --spares $(FLOW_DIR)/2_3_spares.def \
	    --settings flow/platform.tcl > $(CHECK_DIR)/spares.log || { cat $(CHECK_DIR)/spares.log; exit 1; }
	cat $(CHECK_DIR)/spares.log
	touch $@

# Scan flush on the final netlist, with the kit's cell models under the
# names of the flavours in use.
$(CHECK_DIR)/cells.v: scripts/cell_models.py
	mkdir -p $(CHECK_DIR)
	python3 scripts/cell_models.py $@

$(CHECK_DIR)/scan/chains.svh: $(FLOW_DIR)/final.v scripts/scan_chains.py
	mkdir -p $(CHECK_DIR)/scan
	python3 scripts/scan_chains.py $< $@ | tee $(CHECK_DIR)/scan/chains.log

$(CHECK_DIR)/scan/scan.f: $(CHECK_DIR)/scan/chains.svh $(CHECK_DIR)/cells.v scripts/scan_shift_tb.sv
	printf "%s\n" $(abspath $(CHECK_DIR)/cells.v) $(abspath $(wildcard rtl/sim/fakeram*.sv)) \
	    $(abspath $(FLOW_DIR)/final.v) $(abspath scripts/scan_shift_tb.sv) > $@

$(CHECK_DIR)/scan/scan.log: $(CHECK_DIR)/scan/scan.f
	cd $(CHECK_DIR)/scan && $(call SIMULATE,scan.f,scan_shift_tb,scan.log,netlist) \
	    || { grep -v "^warning" scan.log | tail -20; exit 1; }
	grep -E "^(chain|scan shift)" $@

# Four-state reset check on the RTL, whose pessimism shows any state that
# the resets leave unknown.
$(CHECK_DIR)/reset/reset.f: scripts/reset_outputs_tb.sv $(DESIGN_FILE)
	mkdir -p $(CHECK_DIR)/reset
	python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_FILE)'))['files']))" \
	    | sed 's|^|$(CURDIR)/|' > $@
	printf "%s\n" $(abspath $(wildcard rtl/sim/*.sv)) $(abspath scripts/reset_outputs_tb.sv) >> $@

$(CHECK_DIR)/reset/reset.log: $(CHECK_DIR)/reset/reset.f $(RTL_SOURCES)
	cd $(CHECK_DIR)/reset && $(call SIMULATE,reset.f,reset_outputs_tb,reset.log,rtl) \
	    || { grep -v "warning" reset.log | tail -20; exit 1; }
	grep "^reset outputs" $@

# Macro clock edges over the workload on the final netlist, or on the one
# that MACRO_EDGES_NETLIST names (build/synth/iqe_synth.v, say). Every edge
# on a macro's clk pin outside reset must come with its ce_in high.
MACRO_EDGES_NETLIST ?= $(FLOW_DIR)/final.v
MACRO_EDGES_DIR     := $(CHECK_DIR)/macro_edges
MACRO_EDGES_VERDICT := python3 scripts/macro_edges.py verdict --history-macros $(HISTORY_MACROS) \
                       --netlist $(MACRO_EDGES_NETLIST)
MACRO_EDGES_INPUTS  := scripts/macro_edges_tb.sv tb/iqe_tb.sv tests/cases/workload.hex $(wildcard rtl/sim/fakeram*.sv)

# The stamp holds the netlist's path with its hash, so that naming another
# netlist traces the pins again.
$(MACRO_EDGES_DIR)/inputs.in: $(MACRO_EDGES_NETLIST) scripts/macro_edges.py FORCE
	mkdir -p $(@D)
	sha256sum $(filter-out FORCE,$^) > $@.new
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(MACRO_EDGES_DIR)/macro_pins.svh: $(MACRO_EDGES_DIR)/inputs.in
	python3 scripts/macro_edges.py pins --history-macros $(HISTORY_MACROS) $(MACRO_EDGES_NETLIST) $@ \
	    | tee $(MACRO_EDGES_DIR)/pins.log

# One file list for the clean run and one for each planted fault (open,
# wide). The simulator runs in the top folder, where the testbench reads
# its case files.
$(MACRO_EDGES_DIR)/%.f: $(MACRO_EDGES_DIR)/macro_pins.svh $(CHECK_DIR)/cells.v $(MACRO_EDGES_INPUTS)
	printf "%s\n" $(abspath $(CHECK_DIR)/cells.v $(wildcard rtl/sim/fakeram*.sv) $(MACRO_EDGES_NETLIST) \
	    tb/iqe_tb.sv scripts/macro_edges_tb.sv) +incdir+$(abspath $(MACRO_EDGES_DIR)) +test=workload \
	    $(if $(filter-out clean,$*),+macro_fault=$*) > $@

$(MACRO_EDGES_DIR)/macro_edges.ok: $(MACRO_EDGES_DIR)/clean.f
	rm -f $@
	$(call SIMULATE,$<,macro_edges_tb,$(MACRO_EDGES_DIR)/clean.log,netlist) \
	    || { grep -v "warning" $(MACRO_EDGES_DIR)/clean.log | tail -20; exit 1; }
	$(MACRO_EDGES_VERDICT) $(MACRO_EDGES_DIR)/clean.log | tee $(MACRO_EDGES_DIR)/report.txt
	touch $@

# The run with a capture gate held open, then with the history gate's
# enable one cycle too long, must fail on exactly the macros behind that
# gate: three 64x256, or the one 256x256 at iqe_h1.
HISTORY_BEHIND_GATE := $(if $(filter 1,$(HISTORY_MACROS)),u_window\.g_history_deep\.u_history\.u_macro, \
                       u_window\.g_history\[0\]\.u_history\.u_macro u_window\.g_history\[1\]\.u_history\.u_macro \
                       u_window\.g_history\[2\]\.u_history\.u_macro)

macro-edges-fault: $(MACRO_EDGES_DIR)/open.f $(MACRO_EDGES_DIR)/wide.f
	for fault in open wide; do \
	    $(call SIMULATE,$(MACRO_EDGES_DIR)/$$fault.f,macro_edges_tb,$(MACRO_EDGES_DIR)/$$fault.log,netlist) \
	        || { grep -v "warning" $(MACRO_EDGES_DIR)/$$fault.log | tail -20; exit 1; }; \
	    status=0; \
	    $(MACRO_EDGES_VERDICT) $(MACRO_EDGES_DIR)/$$fault.log > $(MACRO_EDGES_DIR)/report_$$fault.txt || status=$$?; \
	    grep -E "^(planted|FAIL|ERROR)" $(MACRO_EDGES_DIR)/report_$$fault.txt; \
	    case $$fault in \
	        open) macros="u_capture\.g_buffer\[1\]\.u_buffer\.u_macro u_capture\.g_buffer\[3\]\.u_buffer\.u_macro" ;; \
	        wide) macros="$(strip $(HISTORY_BEHIND_GATE))" ;; \
	    esac; \
	    expected="^1 FAIL macro edges: $$(for macro in $$macros; do printf '%s [0-9]+ edges with ce_in low; ' $$macro; done)"; \
	    echo "$$status $$(grep '^FAIL' $(MACRO_EDGES_DIR)/report_$$fault.txt); " | grep -qE "$$expected$$" \
	        || { echo "The check did not fail on the planted fault $$fault alone"; exit 1; }; \
	done
	echo "PASS: the check fails on a gate held open and on an enable one cycle too long"

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

cts:            $(FLOW_DIR)/4_1_cts.odb
route:          $(FLOW_DIR)/5_2_detail_route.odb
eco:            $(FLOW_DIR)/final.odb
gds:            $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png
handoff:        $(HANDOFF_WORK)/handoff.ok $(HANDOFF_WORK)/timing.ok
handoff-check:  $(HANDOFF_WORK)/timing.ok
views:          handoff
layout-checks:  $(foreach check,$(CHECK_TCL),$(CHECK_DIR)/$(check).ok) $(CHECK_DIR)/spares.ok \
                $(CHECK_DIR)/scan/scan.log $(CHECK_DIR)/reset/reset.log $(MACRO_EDGES_DIR)/macro_edges.ok
macro-edges:    $(MACRO_EDGES_DIR)/macro_edges.ok
backend:        handoff layout-checks

FORCE:

.PHONY: doc-picture cts route eco gds handoff handoff-check handoff-check-mutant views cloning-table \
        layout-checks macro-edges macro-edges-fault backend FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Clock window at the top level
# ----------------------------------------------------------------------------

# Worst crossing hold at FF and setup at SS in each direction, with the
# block's own constraints, on the final database in LAYOUT_DIR. The window
# on each side, late and early, is the least of hold in one direction and
# setup in the other, and the check fails where it is under the level's
# least.
CROSSING_INPUTS := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.spef scripts/crossing_window.tcl \
                   flow/platform.tcl flow/corners.tcl $(FUNC_SDC)
CROSSING_LINES  := ^(Crossing:|Window:|PASS|FAIL)

crossing-window: $(CROSSING_INPUTS)
	mkdir -p $(CHECK_DIR)
	LAYOUT_DIR=$(LAYOUT_DIR) $(ROUTER_RUN) -log $(CHECK_DIR)/crossing_window.log \
	    scripts/crossing_window.tcl > /dev/null \
	    || { grep -E "$(CROSSING_LINES)" $(CHECK_DIR)/crossing_window.log || tail -20 $(CHECK_DIR)/crossing_window.log; \
	         exit 1; }
	grep -E "$(CROSSING_LINES)" $(CHECK_DIR)/crossing_window.log

# The same check against a planted target of 1,000 ps on each side, which
# it must fail on both sides with its own message. The log goes beside the
# real one, which the integration notes read.
CROSSING_PLANT  := 1000
CROSSING_FAULT  := ^FAIL: crossing window, axi_clk (late|early) -?[0-9.]+ ps, under $(CROSSING_PLANT).0 ps, the planted target$$

crossing-window-fault: $(CROSSING_INPUTS)
	mkdir -p $(CHECK_DIR)
	if CROSSING_PLANTED_TARGET=$(CROSSING_PLANT) LAYOUT_DIR=$(LAYOUT_DIR) $(ROUTER_RUN) \
	        -log $(CHECK_DIR)/crossing_window_fault.log scripts/crossing_window.tcl > /dev/null; then \
	    echo "FAIL: the crossing window passed a planted target of $(CROSSING_PLANT) ps"; exit 1; \
	fi
	grep -E "$(CROSSING_LINES)" $(CHECK_DIR)/crossing_window_fault.log || tail -20 $(CHECK_DIR)/crossing_window_fault.log
	test "$$(grep -cE "$(CROSSING_FAULT)" $(CHECK_DIR)/crossing_window_fault.log)" = 2 \
	    || { echo "FAIL: the crossing window stopped for another reason than the planted target"; exit 1; }
	echo "PASS: the crossing window fails on a planted target of $(CROSSING_PLANT) ps on both sides"

.PHONY: crossing-window crossing-window-fault

# ----------------------------------------------------------------------------
# Cells by stage
# ----------------------------------------------------------------------------

# Instances that each stage of LAYOUT_DIR added and removed, by kind.
STAGE_CELLS_DIR ?= $(BUILD_ROOT)/stage_cells

stage-cells: scripts/stage_cells.py
	mkdir -p $(STAGE_CELLS_DIR)
	python3 scripts/stage_cells.py $(LAYOUT_DIR) --tsv $(STAGE_CELLS_DIR)/stage_cells.tsv \
	    | tee $(STAGE_CELLS_DIR)/stage_cells.txt

.PHONY: stage-cells

# ----------------------------------------------------------------------------
# Figures without the spares
# ----------------------------------------------------------------------------

# Routed cells, SLVT share and power with and without the spare cells, from
# the final DEF and the whole sign-off run of the block.
SPARE_REPORT   ?= build/signoff/$(BLOCK_NAME)

spare-figures: scripts/spare_figures.py
	python3 scripts/spare_figures.py --def $(LAYOUT_DIR)/final.def \
	    --report $(SPARE_REPORT)/report.json --instances $(SPARE_REPORT)/power/instances.tsv

.PHONY: spare-figures

# ----------------------------------------------------------------------------
# Lane paths
# ----------------------------------------------------------------------------

# Setup slack and wire length from the buffer read word into each lane and
# from each lane into the lane sum, on the placed database at SS with the
# flow's constraints (scan pins free, clock gates, derates, uncertainty).
lane-paths: $(FLOW_DIR)/3_4_detail.odb scripts/lane_paths.tcl
	mkdir -p $(CHECK_DIR)
	LANE_REPORT=$(CHECK_DIR)/lane_paths.rpt $(ROUTER_RUN) -log $(CHECK_DIR)/lane_paths.log \
	    scripts/lane_paths.tcl > /dev/null || { tail -20 $(CHECK_DIR)/lane_paths.log; exit 1; }
	cat $(CHECK_DIR)/lane_paths.rpt

.PHONY: lane-paths


# ----------------------------------------------------------------------------
# Hold census from another netlist
# ----------------------------------------------------------------------------

# The flow from a given synthesized netlist (CENSUS_NETLIST, such as an
# earlier release's) through the tree stage, in a folder of its own, and the
# census of hold ends before repair by kind of end. It shows whether the
# tree stage's balance holds on a netlist that it was not tuned on.
CENSUS_ROOT    ?= $(BUILD_ROOT)/census_from

census-from:
	test -s "$(CENSUS_NETLIST)" || { echo "census-from: CENSUS_NETLIST names no netlist"; exit 1; }
	mkdir -p $(CENSUS_ROOT)/synth
	cmp -s $(CENSUS_NETLIST) $(CENSUS_ROOT)/synth/iqe_synth.v \
	    || cp $(CENSUS_NETLIST) $(CENSUS_ROOT)/synth/iqe_synth.v
	$(MAKE) cts SYNTH_DIR=$(CENSUS_ROOT)/synth FLOW_DIR=$(CENSUS_ROOT)/flow \
	    PLACED_ODB=$(CENSUS_ROOT)/flow/3_4_detail.odb CHECK_DIR=$(CENSUS_ROOT)/checks \
	    -o $(CENSUS_ROOT)/synth/iqe_synth.v
	grep -E "^(Revision|Spares):|^Hold census (with the built tree|before hold repair)" \
	    $(CENSUS_ROOT)/flow/2_1_floorplan.log $(CENSUS_ROOT)/flow/2_3_spares.log \
	    $(CENSUS_ROOT)/flow/4_1_cts.log | sed 's|^.*/||'

# ----------------------------------------------------------------------------
# Clock trees gate by gate
# ----------------------------------------------------------------------------

# Each clock gate's place, depth, buffers, leaf nets and register arrivals
# at FF and SS, from the final netlist and the sign-off run's timing tables.
TRACE_REPORT   ?= build/signoff/$(BLOCK_NAME)

tree-trace: scripts/tree_trace.py
	mkdir -p $(CHECK_DIR)
	python3 scripts/tree_trace.py $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.def \
	    $(TRACE_REPORT)/timing/func/FF/sta.tsv $(TRACE_REPORT)/timing/func/SS/sta.tsv \
	    $(CHECK_DIR)/tree_trace.tsv
	column -t -s "$$(printf '\t')" $(CHECK_DIR)/tree_trace.tsv

.PHONY: census-from tree-trace

# ----------------------------------------------------------------------------
# Released layouts
# ----------------------------------------------------------------------------

# A rebuild of a released level against that release's own build. The GDS
# writer stamps the library and each cell with the time of writing, so those
# dates are the only records allowed to differ.
GDS_REFERENCE  ?=

gds-compare: $(FLOW_DIR)/final.gds
	test -n "$(GDS_REFERENCE)" || { echo "Give GDS_REFERENCE, the released build's GDS"; exit 1; }
	python3 scripts/gds_compare.py $(GDS_REFERENCE) $(FLOW_DIR)/final.gds

# The comparison must fail on a copy with one coordinate moved.
gds-compare-fault: $(FLOW_DIR)/final.gds
	python3 scripts/gds_compare.py --moved-copy $(FLOW_DIR)/moved.gds $(FLOW_DIR)/final.gds
	if python3 scripts/gds_compare.py $(FLOW_DIR)/final.gds $(FLOW_DIR)/moved.gds; then \
	    echo "FAIL: the comparison passed a moved coordinate"; exit 1; fi
	rm -f $(FLOW_DIR)/moved.gds
	echo "PASS: the comparison fails on a moved coordinate"

.PHONY: gds-compare gds-compare-fault
