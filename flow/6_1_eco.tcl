# ============================================================================
# 6_1_eco.tcl : repair on extracted wires, fill and final views
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl
open_corners [require_file $flow_dir/5_2_detail_route.odb] 1

set block [ord::get_db_block]
file mkdir $flow_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -ext_model_file $rc_rules
write_spef $flow_dir/5_2_detail_route.spef
read_spef  $flow_dir/5_2_detail_route.spef
report_stage 6_1_routed

# ----------------------------------------------------------------------------
# ECO round
# ----------------------------------------------------------------------------

# Each instance with its master, place and nets, to find what the repair
# touched. Wires of those nets are destroyed so that the router lays them
# anew from the updated guides.
proc instance_record {} {
    set record {}
    foreach inst [$::block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $record
}

set setup_margin 0
set hold_margin  3

set before [instance_record]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement

set after [instance_record]
set touched {}
dict for {name entry} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
        foreach net [lindex $entry 2] {
            dict set touched $net 1
        }
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        foreach net [lindex $entry 2] {
            dict set touched $net 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO: [expr {[dict size $after] - [dict size $before]}] instances added, $rerouted nets to route again"

global_route -end_incremental \
    -congestion_report_file $flow_dir/reports/6_1_congestion.rpt
if {$rerouted > 0} {
    detailed_route \
        -output_drc           $flow_dir/reports/6_1_route_drc.rpt \
        -bottom_routing_layer M2 \
        -top_routing_layer    M7 \
        -verbose              1
    report_violations $flow_dir/reports/6_1_route_drc.rpt
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires above them.
filler_placement -prefix FILLER_ [list \
    FILLER_ASAP7_75t_L \
    FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL \
    FILLERxp5_ASAP7_75t_SL]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_placement

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] $flow_dir/final.v

extract_parasitics -ext_model_file $rc_rules
write_spef $flow_dir/final.spef
read_spef  $flow_dir/final.spef
report_stage 6_1_eco
report_clock_skew
report_clock_latency
