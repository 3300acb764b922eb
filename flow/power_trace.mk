# ============================================================================
# power_trace.mk : sign-off power by unit and kind
# ============================================================================

# The power of the sign-off run in POWER_REPORT by unit and by kind, written
# to POWER_TRACE_DIR. Where POWER_REFERENCE names another sign-off folder of
# the same size, such as an earlier release's, the two are set side by side
# and must have been counted over the same window of the workload.
POWER_REPORT    ?= build/signoff/$(BLOCK_NAME)
POWER_REFERENCE ?=
# The reference's own limits, where its macros differ, such as iqe's beside
# iqe_h1's
POWER_REFERENCE_LIMITS ?=
POWER_NETLIST   ?=
POWER_TRACE_DIR ?= $(BUILD_ROOT)/power_trace
POWER_TRACE      = python3 scripts/power_trace.py --limits signoff/$(BLOCK_NAME).limits.toml

power-trace: scripts/power_trace.py
	$(POWER_TRACE) $(POWER_REPORT) --out $(POWER_TRACE_DIR) $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST)) \
	    $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) \
	    $(if $(POWER_REFERENCE_LIMITS),--reference-limits $(POWER_REFERENCE_LIMITS))

# The same folder with one capture buffer's power doubled in its instance
# table, which no longer adds up to sign-off's total and must be refused.
power-trace-fault: scripts/power_trace.py
	work=$$(mktemp -d) && trap 'rm -rf $$work' EXIT; \
	mkdir -p $$work/report/power; \
	ln -s $(abspath $(POWER_REPORT))/report.json $(abspath $(POWER_REPORT))/activity \
	    $(abspath $(POWER_REPORT))/layout $$work/report; \
	ln -s $(abspath $(POWER_REPORT))/power/* $$work/report/power; \
	rm $$work/report/power/instances.tsv; \
	awk -F '\t' -v OFS='\t' -v CONVFMT=%.17g -v OFMT=%.17g \
	    '$$1 == "u_capture.g_buffer[0].u_buffer.u_macro" { for (field = 3; field <= 6; field++) $$field *= 2 } { print }' \
	    $(POWER_REPORT)/power/instances.tsv > $$work/report/power/instances.tsv; \
	if $(POWER_TRACE) $$work/report --out $$work/out > $$work/trace.log 2>&1; then \
	    echo "FAIL: the trace adds up with a capture buffer counted twice"; exit 1; \
	fi; \
	cat $$work/trace.log; \
	grep -q "not sign-off's" $$work/trace.log || { echo "FAIL: the trace stopped for another reason"; exit 1; }; \
	echo "PASS: the trace refuses an instance table that does not add up to sign-off's total"

.PHONY: power-trace power-trace-fault
