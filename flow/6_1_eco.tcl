# ============================================================================
# 6_1_eco.tcl : repair on extracted wires, fill and final views
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl
open_corners [require_file $flow_dir/5_2_detail_route.odb]

set block [ord::get_db_block]
file mkdir $flow_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers

extract_parasitics -ext_model_file $rc_rules
write_spef $flow_dir/5_2_detail_route.spef
read_spef  $flow_dir/5_2_detail_route.spef
read_built_constraints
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

set before [instance_record]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Macro clock trim
# ----------------------------------------------------------------------------

# The clock tree stage set each column's delay chain on estimated wires.
# On extracted wires the chain is made longer or shorter by whole stages,
# each measured here, to bring the column 50 to 60 ps ahead of the mean
# register arrival at the fast corner, as near 55 ps as the stage allows.
# The nearest count to 50 ps left the derivative's history column 43.5 ps
# ahead and its inputs 8.8 ps of hold at sign-off, whose extraction puts
# the long column spines up to 8 ps later than this one. A column that the
# tree stage left without a chain and more than 60 ps ahead (the history
# column at 64.6 ps, run 015) gets its first stage here.
set advance_least 50.0
set advance_most  60.0
set advance_aim   55.0
set stage_cells   {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set trunk_cells   {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "no rising clock arrival at $pin"
}

proc column_advance {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [arrival $name fast]}]
    }
    return [expr {$::register_arrival - $sum / [llength $names]}]
}

# Stage N of a chain hangs on the clock port and drives stage N-1, and
# stage 0 drives the column's trunk buffer, so stages are added and taken
# off at the port end.
proc add_stage {column chain trunk} {
    set last   [expr {[llength $chain] ? [lindex $chain end] : $trunk}]
    set load   [$last findITerm A]
    set input  [$load getNet]
    set name   macro_clock_${column}_delay_[llength $chain]
    set master [expr {[llength $chain] ? [$last getMaster] : [$::db findMaster BUFx2_ASAP7_75t_L]}]
    set buffer [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $load disconnect
    $load connect $output
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $buffer
}

proc remove_stage {buffer} {
    set output [[$buffer findITerm Y] getNet]
    set input  [[$buffer findITerm A] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

set db [ord::get_db]
set register_arrival [mean_clock_arrival clk fast]
foreach {column master} {west fakeram_256x64 east fakeram7_64x256} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names "[$inst getName]/clk"
        }
    }
    set advance [column_advance $names]

    set chain {}
    for {set index 0} {[$block findInst macro_clock_${column}_delay_$index] ne "NULL"} {incr index} {
        lappend chain [$block findInst macro_clock_${column}_delay_$index]
    }
    set trunk [$block findInst macro_clock_$column]
    foreach inst [concat $chain [list $trunk]] {
        $inst setDoNotTouch 0
    }
    if {![llength $chain]} {
        if {$advance <= $advance_most} {
            puts [format "Trim: %s column %.1f ps ahead, no chain, kept" $column $advance]
            $trunk setDoNotTouch 1
            continue
        }
        lappend chain [add_stage $column $chain $trunk]
        set first $advance
        set advance [column_advance $names]
        puts [format "Trim: %s column %.1f ps ahead without a chain, %.1f ps with a first stage" $column $first $advance]
    }
    set last  [lindex $chain end]
    set stage [expr {[arrival "[$last getName]/Y" fast] - [arrival "[$last getName]/A" fast]}]

    # The stage count that puts the column in the band nearest the aim.
    # Where a whole stage steps over the band, the column is first left
    # over it with the cell at the port end (the trunk buffer once the
    # chain is gone) taking a slower size, then, if that is still over,
    # just short of it with a faster size.
    set steps ""
    set short ""
    for {set count -[llength $chain]} {$count <= [llength $chain] + 4} {incr count} {
        set ahead [expr {$advance - $count * $stage}]
        if {$ahead >= $advance_least && $ahead <= $advance_most} {
            if {$steps eq "" || abs($ahead - $advance_aim) < abs($advance - $steps * $stage - $advance_aim)} {
                set steps $count
            }
        } elseif {$ahead < $advance_least && ($short eq "" || $count < $short)} {
            set short $count
        }
    }
    if {$short eq ""} {
        set short [expr {[llength $chain] + 4}]
    }
    set tries [expr {$steps ne "" ? [list $steps] : [list [expr {$short - 1}] $short]}]
    set base  [llength $chain]
    set trunk_master [[$trunk getMaster] getName]
    foreach steps $tries {
        replace_cell [$trunk getName] $trunk_master
        while {[llength $chain] > max(0, $base + $steps)} {
            remove_stage [lindex $chain end]
            set chain [lrange $chain 0 end-1]
        }
        while {[llength $chain] < $base + $steps} {
            lappend chain [add_stage $column $chain $trunk]
        }
        set advance [column_advance $names]
        puts [format "Trim: %s column %+d stages of %.1f ps, %.1f ps ahead" $column $steps $stage $advance]
        if {$advance >= $advance_least && $advance <= $advance_most} break
        set end [expr {[llength $chain] ? [lindex $chain end] : $trunk}]
        set cells [expr {[llength $chain] ? $stage_cells : $trunk_cells}]
        set best [list [[$end getMaster] getName] $advance]
        foreach cell $cells {
            replace_cell [$end getName] $cell
            set ahead [column_advance $names]
            if {$ahead >= $advance_least && $ahead <= $advance_most &&
                ([lindex $best 1] < $advance_least || [lindex $best 1] > $advance_most ||
                 abs($ahead - $advance_aim) < abs([lindex $best 1] - $advance_aim))} {
                set best [list $cell $ahead]
            }
        }
        replace_cell [$end getName] [lindex $best 0]
        set advance [column_advance $names]
        puts [format "Trim: %s column's port-end cell %s, %.1f ps ahead" $column [lindex $best 0] $advance]
        if {$advance >= $advance_least && $advance <= $advance_most} break
    }
    foreach inst [concat $chain [list $trunk]] {
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The hold margin is that of the clock tree stage, and only the ends that
# miss it are padded, since the earlier stages no longer pad the rest.
# Setup is repaired only where a path is under the margin.
set setup_margin 80
set hold_margin  10

source scripts/hold_census.tcl
hold_census "on the extracted routes" $hold_margin $flow_dir/reports/6_1_hold_before.tsv

repair_design
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_options
}
repair_timing -hold  -hold_margin  $hold_margin -setup_margin $setup_margin {*}$repair_hold_options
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
report_window_path "on the final routes"
report_stage 6_1_eco
report_clock_skew
report_clock_latency
