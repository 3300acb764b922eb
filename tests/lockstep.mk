# ============================================================================
# lockstep.mk : block and cost-down derivative run side by side
# ============================================================================

# The derivative's history macro count. With 3 the pair compares the block
# with itself, which checks the wrapper and the runs alone.
LOCKSTEP_DIR    ?= build/lockstep
LOCKSTEP_MACROS ?= 1
LOCKSTEP_FAULTS := h1_window_close_late h1_staged_kept_across_restart
LOCKSTEP_KINDS  := write axi core
LOCKSTEP_RTL     = $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES)) $(wildcard rtl/sim/*.sv)

# ----------------------------------------------------------------------------
# Runs of one variant
# ----------------------------------------------------------------------------

# A variant is the clean RTL or one fault patch, in a copy of its own with
# the top module renamed to iqe_core. The pair wrapper takes the name iqe
# for the block's testbench, so that every run of the design description
# drives both designs, and keeps its own name for the directed cases.
# results.txt lists each run with its exit code and time, and the verdicts
# are read from the logs by the rules below.
$(LOCKSTEP_DIR)/%/results.txt: RTL_DEFINE_OPTIONS = $(foreach define,IQE_LANES=$(LANES) IQE_HISTORY_MACROS=$(LOCKSTEP_MACROS) \
    IQE_REVISION=$(REVISION),-D $(define))

$(LOCKSTEP_DIR)/%/results.txt: FORCE
	test "$(LANES)" = 1 || { echo "The lockstep pair is built at one lane, and LEVEL $(LEVEL) has $(LANES)"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)/rtl/sim
	for file in $(LOCKSTEP_RTL); do sed -E 's/^module iqe\b/module iqe_core/' $$file > $(@D)/$$file; done
	grep -q "^module iqe_core" $(@D)/rtl/iqe.sv
	if [ "$*" != clean ]; then patch -p1 --batch --forward --fuzz=0 -d $(@D) < tests/faults/$*.patch; fi
	sed -E 's/^module iqe_pair\b/module iqe/' tests/iqe_pair.sv > $(@D)/iqe.sv
	printf "%s\n" $(abspath $(@D)/iqe.sv $(addprefix $(@D)/,$(LOCKSTEP_RTL)) tb/iqe_tb.sv) > $(@D)/bench.f
	printf "%s\n" $(abspath tests/iqe_pair.sv $(addprefix $(@D)/,$(LOCKSTEP_RTL)) tests/iqe_lockstep_tb.sv) \
	    > $(@D)/cases.f

# One file list for each run of the design description and each kind of case
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
	    > $(@D)/plusargs.txt
	mapfile -t runs < $(@D)/plusargs.txt; \
	[ $${#runs[@]} -gt 0 ] || { echo "design.json lists no bench run"; exit 1; }; \
	for plusargs in "$${runs[@]}"; do \
	    name=$${plusargs%% *}; \
	    name=$${name#+test=}; \
	    [ -n "$$name" ] && [ -f tests/cases/$$name.hex ] || { echo "No case file for the run '$$plusargs'"; exit 1; }; \
	    { echo "-f $(abspath $(@D))/bench.f"; printf "%s\n" $$plusargs; } > $(@D)/bench_$$name.f; \
	done
	for kind in $(LOCKSTEP_KINDS); do \
	    { echo "-f $(abspath $(@D))/cases.f"; echo "+kind=$$kind"; } > $(@D)/cases_$$kind.f; \
	done

# The testbench reads its case files from the top folder
	rm -f $@.new
	for list in $(@D)/bench_*.f $(@D)/cases_*.f; do \
	    name=$$(basename $$list .f); \
	    case $$name in bench_*) top=iqe_tb ;; *) top=iqe_lockstep_tb ;; esac; \
	    start=$$(date +%s.%N); \
	    status=0; \
	    $(call SIMULATE,$$list,$$top,$(@D)/$$name.log,rtl) < /dev/null || status=$$?; \
	    echo "$$name $$status $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }')" \
	        >> $@.new; \
	done
	mv $@.new $@

# ----------------------------------------------------------------------------
# Clean run
# ----------------------------------------------------------------------------

# Every run must end with its own pass line and the pair's, with the
# derivative built at LOCKSTEP_MACROS.
lockstep:
	$(MAKE) --no-print-directory $(LOCKSTEP_DIR)/clean/results.txt
	failed=0; \
	while read -r name status seconds; do \
	    log=$(LOCKSTEP_DIR)/clean/$$name.log; \
	    verdict=$$(grep -E "^(BENCH (PASS|FAIL)|LOCKSTEP (CASES )?(PASS|FAIL))" $$log | tr '\n' ' ' || true); \
	    echo "$$name: exit $$status in $$seconds s, $${verdict:-no verdict}"; \
	    grep -E "^lockstep: difference" $$log | head -5 || true; \
	    [ "$$status" = 0 ] || failed=1; \
	    grep -q "derivative HISTORY_MACROS $(LOCKSTEP_MACROS)$$" $$log || failed=1; \
	    grep -q "^LOCKSTEP PASS" $$log || failed=1; \
	    case $$name in \
	        bench_*) grep -q "^BENCH PASS" $$log || failed=1 ;; \
	        *)       grep -q "^LOCKSTEP CASES PASS" $$log || failed=1 ;; \
	    esac; \
	done < $(LOCKSTEP_DIR)/clean/results.txt; \
	grep -h -E "^lockstep (calibration|spread|cases:)" $(LOCKSTEP_DIR)/clean/cases_*.log || failed=1; \
	if [ $$failed -ne 0 ]; then echo "FAIL: the derivative and the block differ, or a run did not pass"; exit 1; fi
	echo "PASS: the derivative matches the block at every port over every run"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each fault must make at least one run report differences, and every run
# must still end with a verdict, so that a build or tool failure never
# counts as a caught fault. The variants run one after the other to keep
# to the simulator's threads.
lockstep-fault:
	for fault in $(LOCKSTEP_FAULTS); do \
	    $(MAKE) --no-print-directory $(LOCKSTEP_DIR)/$$fault/results.txt; \
	done
	failed=0; \
	for fault in $(LOCKSTEP_FAULTS); do \
	    caught=0; \
	    while read -r name status seconds; do \
	        log=$(LOCKSTEP_DIR)/$$fault/$$name.log; \
	        if grep -q "^LOCKSTEP FAIL:" $$log; then \
	            caught=$$((caught + 1)); \
	            echo "$$fault, $$name: $$(grep "^LOCKSTEP FAIL:" $$log)"; \
	            grep -m 1 "^lockstep: difference" $$log || true; \
	        elif grep -q "^LOCKSTEP PASS" $$log && [ "$$status" = 0 ]; then \
	            echo "$$fault, $$name: no difference"; \
	        else \
	            echo "$$fault, $$name: ended without a verdict (exit $$status)"; \
	            failed=1; \
	        fi; \
	    done < $(LOCKSTEP_DIR)/$$fault/results.txt; \
	    if [ $$caught -eq 0 ]; then echo "$$fault: no run differs"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: a fault went unseen or a run did not finish"; exit 1; fi
	echo "PASS: the lockstep runs fail on a late window close and on staged slices kept across a restart"

FORCE:

.PHONY: lockstep lockstep-fault
