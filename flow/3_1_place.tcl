# ============================================================================
# 3_1_place.tcl : port buffers, global placement and design repair
# ============================================================================

source flow/platform.tcl
open_stage $flow_dir/2_4_power_grid.odb

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets its own buffer next to the pin.
buffer_ports -inputs -outputs
global_connect

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $flow_dir/3_1_place.rpt
report_worst_slack -max -digits 1                      > $report
report_tns -digits 1                                  >> $report
report_checks -path_delay max -group_path_count 20 \
    -fields {fanout cap slew} -digits 1               >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "Placement: worst setup slack [format %.1f [sta::worst_slack -max]] ps"

save_stage 3_1_place
