# ============================================================================
# simulation.mk : simulator command for the layout checks
# ============================================================================

SIMULATION_THREADS ?= 4

# $(call SIMULATE,FILE_LIST,TOP,LOG,KIND): runs a testbench in four states.
# Netlists run without the cell models' specify blocks, so from unknown
# values and without timing checks. The RTL gets the lane count's and the
# revision's defines.
SIMULATE = $(SIMULATOR) sim -f $(1) --top $(2) --threads $(SIMULATION_THREADS) \
           $(if $(filter netlist,$(4)),-nospecify) $(if $(filter rtl,$(4)),$(RTL_DEFINE_OPTIONS)) > $(3) 2>&1
