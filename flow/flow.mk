# ============================================================================
# flow.mk : layout stages from the netlist to detailed placement
# ============================================================================

# The router's command line (ROUTER_RUN) comes from the tool include, which
# must be read first.

FLOW_STAGES    := 2_1_floorplan 2_2_scan_swap 2_3_spares 2_4_power_grid \
                  3_1_place 3_2_clone 3_3_stitch 3_4_detail
FLOW_STAMPS    := $(FLOW_DIR)/stamps

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of its target's inputs and is rewritten only when
# they change, so a step reruns on new content and never on a new date.
define input_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out always,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

always:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and saves its own.
$(FLOW_STAMPS)/2_1_floorplan.in:  $(SYNTH_DIR)/iqe_synth.v doc/pin_order.txt $(FUNC_SDC)
$(FLOW_STAMPS)/2_2_scan_swap.in:  $(FLOW_DIR)/2_1_floorplan.odb
$(FLOW_STAMPS)/2_3_spares.in:     $(FLOW_DIR)/2_2_scan_swap.odb
$(FLOW_STAMPS)/2_4_power_grid.in: $(FLOW_DIR)/2_3_spares.odb
$(FLOW_STAMPS)/3_1_place.in:      $(FLOW_DIR)/2_4_power_grid.odb
$(FLOW_STAMPS)/3_2_clone.in:      $(FLOW_DIR)/3_1_place.odb
$(FLOW_STAMPS)/3_3_stitch.in:     $(FLOW_DIR)/3_2_clone.odb
$(FLOW_STAMPS)/3_4_detail.in:     $(FLOW_DIR)/3_3_stitch.odb

# Every stage opens its database with the functional constraints.
$(FLOW_STAMPS)/%.in: flow/%.tcl flow/platform.tcl $(FUNC_SDC) always
	$(input_stamp)

# A failed stage leaves no database behind, so the next call runs it again.
$(FLOW_DIR)/%.odb: $(FLOW_STAMPS)/%.in
	mkdir -p $(FLOW_DIR)
	rm -f $@
	$(ROUTER_RUN) -log $(FLOW_DIR)/$*.log flow/$*.tcl > /dev/null \
	    || { tail -20 $(FLOW_DIR)/$*.log; exit 1; }
	test -s $@ -a -s $(FLOW_DIR)/$*.v -a -s $(FLOW_DIR)/$*.def \
	    || { echo "Stage $* saved no database"; exit 1; }
	grep -E "^(Outline|Utilization|Revision|Scan|Spares|Cloning|Placement|Placed):" $(FLOW_DIR)/$*.log || true

$(FLOW_DIR)/3_1_place.v:  $(FLOW_DIR)/3_1_place.odb
$(FLOW_DIR)/3_3_stitch.v: $(FLOW_DIR)/3_3_stitch.odb
$(FLOW_DIR)/3_4_detail.def: $(FLOW_DIR)/3_4_detail.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Both modes' constraints on the stitched design: every endpoint
# constrained, every name found, macros legal, supplies connected.
CHECK_LAYOUT   ?= $(FLOW_DIR)/3_4_detail.odb

$(FLOW_STAMPS)/constraints.in: $(CHECK_LAYOUT) scripts/check_constraints.tcl \
                               $(FUNC_SDC) $(SHIFT_SDC) always
	$(input_stamp)

$(FLOW_DIR)/constraints.ok: $(FLOW_STAMPS)/constraints.in
	rm -f $@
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
	    --pin-order doc/pin_order.txt --level $(LEVEL)

# Spare groups and revision cells on the placed design: the groups and
# their mix, fixed where the spare stage put them, inputs on their own ties,
# outputs open, near live registers; 16 revision cells, 8 loaded, in pairs.
SPARES_CHECK   := python3 scripts/check_spares.py --placed $(FLOW_DIR)/3_4_detail.def \
                  --spares $(FLOW_DIR)/2_3_spares.def --settings flow/platform.tcl

check-spares: $(FLOW_DIR)/3_4_detail.def
	$(SPARES_CHECK)

# The same check on the placed DEF with a spare flop moved, then with a
# revision pair split, must fail on that fault.
check-spares-fault: $(FLOW_DIR)/3_4_detail.def
	for fault in moved-flop split-pair; do \
	    status=0; \
	    $(SPARES_CHECK) --plant $$fault > $(FLOW_DIR)/check_spares_$$fault.log || status=$$?; \
	    grep -E "^(planted|FAIL)" $(FLOW_DIR)/check_spares_$$fault.log; \
	    case $$fault in \
	        moved-flop) expected="FAIL groups: spare_0_SDFHx1_0 moved" ;; \
	        split-pair) expected="FAIL revision: revision pair .* is split" ;; \
	    esac; \
	    [ $$status -eq 1 ] && grep -q "$$expected" $(FLOW_DIR)/check_spares_$$fault.log \
	        || { echo "The check did not fail on the planted fault $$fault"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

$(FLOW_STAMPS)/3_4_detail_picture.in: $(FLOW_DIR)/3_4_detail.def flow/picture.tcl flow/platform.tcl always
	$(input_stamp)

$(FLOW_DIR)/3_4_detail.png: $(FLOW_STAMPS)/3_4_detail_picture.in
	rm -f $@
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/3_4_detail.def LAYOUT_IMAGE=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/picture.log; exit 1; }
	test -s $@ || { echo "No picture written"; tail -5 $(FLOW_DIR)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

floorplan:     $(FLOW_DIR)/2_1_floorplan.odb
place:         $(FLOW_DIR)/3_1_place.odb
stitch:        $(FLOW_DIR)/3_3_stitch.odb
detail:        $(FLOW_DIR)/3_4_detail.odb $(FLOW_DIR)/3_4_detail.png
flow-check:    $(FLOW_DIR)/constraints.ok check-floorplan check-spares

.PHONY: floorplan place stitch detail flow-check check-floorplan check-spares check-spares-fault always
.SECONDARY:
