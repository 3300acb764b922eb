# ============================================================================
# 3_4_detail.tcl : legal placement and the placed timing
# ============================================================================

source flow/platform.tcl
open_stage $flow_dir/3_3_stitch.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report $flow_dir/3_4_detail.rpt
report_worst_slack -max -digits 1                                 > $report
report_tns -digits 1                                             >> $report
foreach clock {clk axi_clk} {
    report_checks -path_delay max -group_path_count 10 -path_group $clock \
        -fields {fanout cap slew} -digits 1                      >> $report
}
report_checks -path_delay max -group_path_count 5 -digits 1      >> $report

puts "Placed: worst setup slack [format %.1f [sta::worst_slack -max]] ps"

save_stage 3_4_detail
