# ============================================================================
# tools.mk : tool commands behind the synthesis, layout and proof steps
# ============================================================================

THREADS        ?= 8

# Build folders by the level, which the Makefile sets (BUILD_ROOT), and the
# level's functional constraints, which synthesis reads too.
BUILD_ROOT     ?= build
SYNTH_DIR      ?= $(BUILD_ROOT)/synth
FLOW_DIR       ?= $(BUILD_ROOT)/flow
EQUIV_DIR      ?= $(BUILD_ROOT)/equiv
export SYNTH_DIR FLOW_DIR
LEVEL_SDC      ?= iqe
FUNC_SDC       ?= constraints/$(LEVEL_SDC)_func.sdc
export LEVEL_SDC

# The project defines that set the lane count, the history macros and the
# revision in the RTL, and the history macro's views
LANES          ?= 1
HISTORY_MACROS ?= 3
HISTORY_VIEW   ?= fakeram7_64x256
REVISION       ?= 1
RTL_DEFINES    := IQE_LANES=$(LANES) IQE_HISTORY_MACROS=$(HISTORY_MACROS) IQE_REVISION=$(REVISION)
RTL_DEFINE_OPTIONS := $(foreach define,$(RTL_DEFINES),-D $(define))

RTL_SOURCES    := $(wildcard rtl/*.sv)

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTHESIS      := gatesyn
ROUTER         := laypnr
SIMULATOR      := poppy
EQUIVALENCE    := eqcheck

# A layout stage: the router runs one script of flow/ and exits.
ROUTER_RUN      = $(ROUTER) -exit -no_splash -threads $(THREADS)

# Options of the router's repair steps beyond OpenROAD's, read by the stages
export ROUTER_OPTIONS := tools/repair_options.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The lane count, history macros and revision are inputs too, so that a
# folder never holds another level's or revision's netlist.
$(SYNTH_DIR)/inputs.in: $(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl always
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out always,$^); echo "LANES $(LANES)"; echo "HISTORY_MACROS $(HISTORY_MACROS)"; \
	   echo "REVISION $(REVISION)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/iqe_synth.v: $(SYNTH_DIR)/inputs.in
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages $@
	$(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) $(LANES) $(REVISION) $(HISTORY_MACROS) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	test -s $@ || { echo "Synthesis wrote no netlist"; exit 1; }
	grep -E "FLOW-040" $(SYNTH_DIR)/synth.log || true
	awk '$$3 ~ /_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
	    END { printf "SLVT share %.1f %% of %d cells\n", 100 * slvt / cells, cells }' $(SYNTH_DIR)/cells.rpt

synth: $(SYNTH_DIR)/iqe_synth.v

# Cells by unit, from a synthesis that keeps the units apart. The count
# serves run records only; the layout takes the flat netlist.
UNITS_DIR      ?= $(BUILD_ROOT)/synth_units

synth-units: $(SYNTH_DIR)/inputs.in
	rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)
	$(SYNTHESIS) tools/synth.tcl $(UNITS_DIR) $(LANES) $(REVISION) $(HISTORY_MACROS) units > $(UNITS_DIR)/synth.log 2>&1 \
	    || { tail -30 $(UNITS_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040" $(UNITS_DIR)/synth.log

# ----------------------------------------------------------------------------
# Equivalence of a layout netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the resolved build folder with its inputs in work/.
# The chains are compared in functional mode, with scan_en low and the
# scan outputs taken off both designs.
EQUIV_NETLIST  ?= $(FLOW_DIR)/3_1_place.v
EQUIV_REAL      = $(abspath $(realpath build))/$(patsubst build/%,%,$(EQUIV_DIR))
LIB_NLDM        = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIB_FILES = $(LIB_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                  $(LIB_NLDM)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                  $(LIB_NLDM)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                  $(LIB_NLDM)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                  $(LIB_NLDM)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
                  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
                  $(LIB_NLDM)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
                  $(LIB_NLDM)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
                  $(LIB_NLDM)/fakeram_256x64.lib \
                  $(LIB_NLDM)/$(HISTORY_VIEW).lib
comma          := ,
EQUIV_LIBS      = $(subst ' ','$(comma) ',$(patsubst %,'%',$(EQUIV_LIB_FILES)))
RTL_ORDERED     = $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/iqe_synth.v
	rm -rf $(EQUIV_REAL) && mkdir -p $(EQUIV_REAL)/work
	$(SYNTHESIS) ref --top iqe --remove-port scan_out $(RTL_DEFINE_OPTIONS) \
	    $(foreach lib,$(EQUIV_LIB_FILES),--lib $(lib)) \
	    -o $(EQUIV_REAL)/work/ref.v $(RTL_ORDERED) > $(EQUIV_REAL)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_REAL)/ref.log; exit 1; }
	python3 scripts/remove_output_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_REAL)/work/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_REAL)/work/stages
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" tools/equiv.yaml > $(EQUIV_REAL)/job.yaml
	status=0; \
	cd $(EQUIV_REAL) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	tail -5 $(EQUIV_REAL)/equiv.log; \
	grep -q "Verdict: EQUIVALENT (exit 0)" $(EQUIV_REAL)/equiv.log || [ $$status -ne 0 ] || status=1; \
	exit $$status
	python3 scripts/lane_names.py --lanes $(LANES) $(EQUIV_REAL)/work/ref.v $(EQUIV_REAL)/work/net.v \
	    | tee -a $(EQUIV_REAL)/equiv.log

# ----------------------------------------------------------------------------
# Equivalence of the cloned netlist with the global placement netlist
# ----------------------------------------------------------------------------

# The checker pairs registers by name, so a clone has no partner of its own.
# Hints map every clone onto its source, and the cloned netlist is then the
# golden, which proves it equal to the placement netlist as long as each
# clone powers up like its source. With the equiv target this covers the
# chain from the RTL to the stitched netlist.
CLONED_NETLIST ?= $(FLOW_DIR)/3_3_stitch.v
SINGLE_NETLIST ?= $(FLOW_DIR)/3_1_place.v
CLONES_REAL     = $(abspath $(realpath build))/$(patsubst build/%,%,$(EQUIV_DIR))_clones

equiv-clones: $(CLONED_NETLIST) $(SINGLE_NETLIST)
	rm -rf $(CLONES_REAL) && mkdir -p $(CLONES_REAL)/work/clones
	$(SYNTHESIS) ref --top iqe --remove-port scan_out $(RTL_DEFINE_OPTIONS) \
	    $(foreach lib,$(EQUIV_LIB_FILES),--lib $(lib)) \
	    -o $(CLONES_REAL)/work/ref.v $(RTL_ORDERED) > $(CLONES_REAL)/ref.log 2>&1 \
	    || { tail -20 $(CLONES_REAL)/ref.log; exit 1; }
	python3 scripts/remove_output_port.py scan_out $(CLONED_NETLIST) $(CLONES_REAL)/work/cloned.v
	python3 scripts/remove_output_port.py scan_out $(SINGLE_NETLIST) $(CLONES_REAL)/work/single.v
	python3 tools/clone_hints.py $(CLONES_REAL)/work/cloned.v $(CLONES_REAL)/work/clones/hints.lec
	sed -e "s|@LIBS@|$(EQUIV_LIBS)|" tools/equiv_clones.yaml > $(CLONES_REAL)/job.yaml
	status=0; \
	cd $(CLONES_REAL) && $(EQUIVALENCE) --config job.yaml > equiv.log 2>&1 || status=$$?; \
	tail -5 $(CLONES_REAL)/equiv.log; \
	grep -q "Verdict: EQUIVALENT (exit 0)" $(CLONES_REAL)/equiv.log || [ $$status -ne 0 ] || status=1; \
	exit $$status
	python3 scripts/lane_names.py --lanes $(LANES) $(CLONES_REAL)/work/ref.v $(CLONES_REAL)/work/cloned.v \
	    $(CLONES_REAL)/work/single.v | tee -a $(CLONES_REAL)/equiv.log

# ----------------------------------------------------------------------------
# Congestion of the first global routes
# ----------------------------------------------------------------------------

# The hook ends global_route after its first routes through laypnr's deadline,
# which leaves the exit code at 5 (LPN-0188). The run passes only with that
# code and with global_route ended by the deadline (LPN-0187), because a route
# that ran on to its rip-up stage would map the wrong overflow.
CONGESTION_DIR    ?= $(BUILD_ROOT)/congestion
CONGESTION_LAYOUT ?= $(FLOW_DIR)/4_1_cts.odb
MACRO_LEFS         = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                     $(FLOW_HOME)/platforms/asap7/lef/$(HISTORY_VIEW).lef

congestion-map: $(CONGESTION_LAYOUT)
	mkdir -p $(CONGESTION_DIR)
	status=0; \
	CONGESTION_LAYOUT=$(CONGESTION_LAYOUT) CONGESTION_DIR=$(CONGESTION_DIR) \
	FIRST_ROUTES_HOOK=tools/first_routes.tcl \
	    $(ROUTER_RUN) -log $(CONGESTION_DIR)/congestion_map.log scripts/congestion_map.tcl \
	    > /dev/null || status=$$?; \
	[ $$status -eq 5 ] && grep -q "LPN-0187" $(CONGESTION_DIR)/congestion_map.log \
	    || { tail -20 $(CONGESTION_DIR)/congestion_map.log; exit 1; }
	grep -E "first routes|^(M[2-7]|Total) " $(CONGESTION_DIR)/congestion_map.log
	python3 scripts/congestion_map.py --report $(CONGESTION_DIR)/first_routes.rpt \
	    --def $(CONGESTION_DIR)/layout.def $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
	    --image $(CONGESTION_DIR)/first_routes.png

.PHONY: synth synth-units equiv equiv-clones congestion-map
