# ============================================================================
# 5_2_detail_route.tcl : detailed routing on the global guides
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl
open_corners [require_file $flow_dir/5_1_global_route.odb] 1

file mkdir $flow_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
    -output_drc           $flow_dir/reports/5_2_route_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -verbose              1

report_violations $flow_dir/reports/5_2_route_drc.rpt

# ASAP7 has no antenna rules, so the check is kept only as a record.
check_antennas -report_file $flow_dir/reports/5_2_antenna.rpt

save_stage 5_2_detail_route
