# ============================================================================
# congestion_map.tcl : congestion report of the first global routes
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl

foreach name {CONGESTION_LAYOUT CONGESTION_DIR FIRST_ROUTES_HOOK} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

set output_dir $::env(CONGESTION_DIR)
set report     $output_dir/first_routes.rpt
file mkdir $output_dir
file delete -force $report

open_corners [require_file $::env(CONGESTION_LAYOUT)] 1
write_def $output_dir/layout.def

# ----------------------------------------------------------------------------
# Layers, as in the global route stage
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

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
# First routes
# ----------------------------------------------------------------------------

# Without the hook the router still runs its own rip-up stage before the
# report, even with no congestion iterations, and the first overflow is lost.
source [require_file $::env(FIRST_ROUTES_HOOK)]

global_route \
    -congestion_iterations  0 \
    -allow_congestion \
    -congestion_report_file $report \
    -verbose

if {![file exists $report] || [file size $report] == 0} {
    error "no congestion report in $report"
}
puts "Congestion: report in $report"
