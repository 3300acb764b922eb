# ============================================================================
# flow.mk : layout stages from the netlist to detailed placement
# ============================================================================

# The router's command line (ROUTER_RUN) comes from the tool include, which
# must be read first.

FLOW_STAGES    := 2_1_floorplan 2_2_scan_swap 2_3_power_grid \
                  3_1_place 3_2_clone 3_3_stitch 3_4_detail

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and saves its own.
$(FLOW_DIR)/2_1_floorplan.odb:  $(SYNTH_DIR)/iqe_synth.v doc/pin_order.txt constraints/iqe_func.sdc
$(FLOW_DIR)/2_2_scan_swap.odb:  $(FLOW_DIR)/2_1_floorplan.odb
$(FLOW_DIR)/2_3_power_grid.odb: $(FLOW_DIR)/2_2_scan_swap.odb
$(FLOW_DIR)/3_1_place.odb:      $(FLOW_DIR)/2_3_power_grid.odb
$(FLOW_DIR)/3_2_clone.odb:      $(FLOW_DIR)/3_1_place.odb
$(FLOW_DIR)/3_3_stitch.odb:     $(FLOW_DIR)/3_2_clone.odb
$(FLOW_DIR)/3_4_detail.odb:     $(FLOW_DIR)/3_3_stitch.odb

$(FLOW_DIR)/%.odb: flow/%.tcl flow/platform.tcl
	mkdir -p $(FLOW_DIR)
	$(ROUTER_RUN) -log $(FLOW_DIR)/$*.log flow/$*.tcl > /dev/null \
	    || { tail -20 $(FLOW_DIR)/$*.log; exit 1; }
	grep -E "^(Outline|Utilization|Scan|Cloning|Placement|Placed):" $(FLOW_DIR)/$*.log || true

$(FLOW_DIR)/3_3_stitch.v: $(FLOW_DIR)/3_3_stitch.odb
$(FLOW_DIR)/3_4_detail.def: $(FLOW_DIR)/3_4_detail.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Both modes' constraints on the stitched design: every endpoint
# constrained, every name found, macros legal, supplies connected.
CHECK_LAYOUT   ?= $(FLOW_DIR)/3_4_detail.odb

$(FLOW_DIR)/constraints.ok: $(CHECK_LAYOUT) scripts/check_constraints.tcl \
                            constraints/iqe_func.sdc constraints/iqe_shift.sdc
	for mode in func shift; do \
	    CHECK_MODE=$$mode CHECK_LAYOUT=$(CHECK_LAYOUT) $(ROUTER_RUN) \
	        -log $(FLOW_DIR)/check_$$mode.log scripts/check_constraints.tcl > /dev/null \
	        || { grep -E "Check:|Error" $(FLOW_DIR)/check_$$mode.log | tail -20; exit 1; }; \
	    grep "^Check:" $(FLOW_DIR)/check_$$mode.log; \
	done
	touch $@

check-floorplan: $(FLOW_DIR)/3_4_detail.def
	python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_1_floorplan.def \
	    --placed $(FLOW_DIR)/3_4_detail.def --settings flow/platform.tcl \
	    --pin-order doc/pin_order.txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

$(FLOW_DIR)/3_4_detail.png: $(FLOW_DIR)/3_4_detail.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

floorplan:     $(FLOW_DIR)/2_1_floorplan.odb
place:         $(FLOW_DIR)/3_1_place.odb
stitch:        $(FLOW_DIR)/3_3_stitch.odb
detail:        $(FLOW_DIR)/3_4_detail.odb $(FLOW_DIR)/3_4_detail.png
flow-check:    $(FLOW_DIR)/constraints.ok check-floorplan

.PHONY: floorplan place stitch detail flow-check check-floorplan
.SECONDARY:
