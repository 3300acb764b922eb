# ============================================================================
# 5_1_global_route.tcl : global routes and repair on routed estimates
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl
open_corners [require_file $flow_dir/4_1_cts.odb]

file mkdir $flow_dir/reports

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals route on M2 to M7 and the tree on M4 to M7. M1 carries the cell
# pins and rails, M8 and M9 the grid.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Capacity held back per layer for the detailed router. M2 is crowded with
# pin access and the rails' via stacks, the upper layers less so.
set layer_adjustments {
    M2 0.30
    M3 0.25
    M4 0.25
    M5 0.20
    M6 0.20
    M7 0.20
}
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route \
    -congestion_iterations  60 \
    -congestion_report_file $flow_dir/reports/5_1_congestion.rpt \
    -verbose

estimate_parasitics -global_routing
read_built_constraints
report_stage 5_1_routed

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# Setup is repaired only where a path is under the margin, since a repair
# with nothing to mend still resizes cells and costs slack. Only the hold
# ends that miss the margin are padded. Padding the ends that met it
# narrowly as well cost some 1,300 buffers for fewer than 30 that missed.
set setup_margin $setup_aim
set hold_margin  8

source scripts/hold_census.tcl
hold_census "on the global routes" $hold_margin $flow_dir/reports/5_1_hold_before.tsv

global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_options
}
repair_timing -hold  -hold_margin  $hold_margin -setup_margin $setup_margin {*}$repair_hold_options
detailed_placement
global_route -end_incremental \
    -congestion_report_file $flow_dir/reports/5_1_congestion_repaired.rpt

check_placement
estimate_parasitics -global_routing
report_window_path "on the global routes"
report_stage 5_1_global_route
save_stage 5_1_global_route
