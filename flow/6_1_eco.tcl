# ============================================================================
# 6_1_eco.tcl : repair on extracted wires, fill and final views
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl
set crossing_repair 1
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

# The clock tree stage set each branch's delay chain on estimated wires.
# On extracted wires the chain is made longer or shorter by whole stages,
# each measured here, to bring the capture buffers 50 to 60 ps ahead of the
# mean register arrival at the fast corner, as near 55 ps as the stage
# allows. The nearest count to 50 ps left the derivative's history column
# 43.5 ps ahead and its inputs 8.8 ps of hold at sign-off, whose extraction
# puts the long spines up to 8 ps later than this one. The history column
# is held 57 to 60 ps ahead (76 to 84 ps at 833 ps), since its read sets
# setup and its write data the worst hold. A branch that the tree stage
# left without a chain and over its band gets its first stage here.
set stage_cells   {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set spine_cells   {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "no rising clock arrival at $pin"
}

proc band_distance {ahead} {
    return [expr {max(0.0, $::advance_least - $ahead, $ahead - $::advance_most)}]
}

proc column_advance {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [arrival $name fast]}]
    }
    return [expr {$::register_arrival - $sum / [llength $names]}]
}

# Stage N of a chain hangs on the gate's trunk and drives stage N-1, and
# stage 0 drives the branch's spine buffer, so stages are added and taken
# off at the trunk end.
proc add_stage {branch chain spine} {
    set last   [expr {[llength $chain] ? [lindex $chain end] : $spine}]
    set load   [$last findITerm A]
    set input  [$load getNet]
    set name   macro_clock_${branch}_delay_[llength $chain]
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

# The leaves of one spine reach their macros over unequal wires. In the
# history column the middle leaf stands beside the spine and clocked its
# macro 3.3 ps ahead of the outer two, more than the band's 3 ps, so that
# the column's mean sat in the band while that macro was over it (run 017).
# Each leaf that runs more than 1 ps ahead of the column's latest macro
# takes the size that brings its macro nearest that one, before the trim
# moves the whole column.
set leaf_cells {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc leaf_macros {spine} {
    set leaves {}
    foreach iterm [[[$spine findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set leaf [$iterm getInst]
        set pins {}
        foreach load [[[$leaf findITerm Y] getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                lappend pins "[[$load getInst] getName]/clk"
            }
        }
        if {[llength $pins]} {
            lappend leaves [list $leaf $pins]
        }
    }
    return $leaves
}

proc leaf_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin fast]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc balance_leaves {branch spine} {
    set leaves [leaf_macros $spine]
    if {[llength $leaves] < 2} return
    set latest ""
    foreach entry $leaves {
        lassign $entry leaf pins
        $leaf setDoNotTouch 0
        set at [leaf_arrival $pins]
        if {$latest eq "" || $at > $latest} {
            set latest $at
        }
    }
    foreach entry $leaves {
        lassign $entry leaf pins
        set before [expr {$latest - [leaf_arrival $pins]}]
        if {$before > 1.0} {
            set best [list [[$leaf getMaster] getName] $before]
            foreach cell $::leaf_cells {
                replace_cell [$leaf getName] $cell
                set ahead [expr {abs($latest - [leaf_arrival $pins])}]
                if {$ahead < [lindex $best 1]} {
                    set best [list $cell $ahead]
                }
            }
            replace_cell [$leaf getName] [lindex $best 0]
            puts [format "Leaf: %s branch's %s takes %s, %.1f ps ahead of the latest macro in place of %.1f ps" \
                $branch [$leaf getName] [lindex $best 0] [expr {$latest - [leaf_arrival $pins]}] $before]
        }
    }
    foreach entry $leaves {
        [lindex $entry 0] setDoNotTouch 1
    }
}

set db [ord::get_db]
set register_arrival [mean_clock_arrival clk fast]
set branches {}
foreach inst [$block getInsts] {
    if {[regexp {^macro_clock_(\w+)_spine$} [$inst getName] -> branch]} {
        lappend branches $branch
    }
}
if {![llength $branches]} {
    error "no macro clock branches"
}
foreach branch [lsort $branches] {
    set spine [$block findInst macro_clock_${branch}_spine]
    set names {}
    set column ""
    foreach leaf [[[$spine findITerm Y] getNet] getITerms] {
        if {[$leaf isOutputSignal]} continue
        foreach load [[[[$leaf getInst] findITerm Y] getNet] getITerms] {
            set macro [$load getInst]
            if {![[$macro getMaster] isBlock]} continue
            lappend names "[$macro getName]/clk"
            set column [expr {[[$macro getMaster] getName] eq "fakeram_256x64" ? "west" : "east"}]
        }
    }
    if {![llength $names]} {
        error "the $branch branch reaches no macro"
    }
    lassign [dict get $advance_band $column] advance_least advance_most advance_aim
    balance_leaves $branch $spine
    set advance [column_advance $names]

    set chain {}
    for {set index 0} {[$block findInst macro_clock_${branch}_delay_$index] ne "NULL"} {incr index} {
        lappend chain [$block findInst macro_clock_${branch}_delay_$index]
    }
    foreach inst [concat $chain [list $spine]] {
        $inst setDoNotTouch 0
    }
    if {![llength $chain] && $advance >= $advance_least && $advance <= $advance_most} {
        puts [format "Trim: %s branch %.1f ps ahead, no chain, kept" $branch $advance]
        $spine setDoNotTouch 1
        continue
    }
    if {![llength $chain] && $advance > $advance_most} {
        lappend chain [add_stage $branch $chain $spine]
        set first $advance
        set advance [column_advance $names]
        puts [format "Trim: %s branch %.1f ps ahead without a chain, %.1f ps with a first stage" $branch $first $advance]
    }

    # A branch short of its band with no chain can only take a faster
    # spine buffer.
    set stage 0.0
    if {[llength $chain]} {
        set last  [lindex $chain end]
        set stage [expr {[arrival "[$last getName]/Y" fast] - [arrival "[$last getName]/A" fast]}]
    }

    # The stage count that puts the branch in the band nearest the aim.
    # Where a whole stage steps over the band, the branch is first left
    # over it and then just short of it, and each time the stage at the
    # trunk end and the spine buffer take the pair of sizes that comes
    # nearest the aim in the band, or nearest the band. One size alone
    # moved a branch by a few ps against stages of 16 to 20 ps (run 016).
    # A count that lands in the band more than 1 ps from the aim takes the
    # sizes too: the history column landed at 59.5 ps against 58.5 ps, and
    # its macros at 59.7 to 59.9 ps at the edge of the band (run 017).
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
    if {![llength $chain]} {
        set tries {0}
    }
    set base  [llength $chain]
    set spine_master [[$spine getMaster] getName]
    set outcomes {}
    foreach steps $tries {
        replace_cell [$spine getName] $spine_master
        while {[llength $chain] > max(0, $base + $steps)} {
            remove_stage [lindex $chain end]
            set chain [lrange $chain 0 end-1]
        }
        while {[llength $chain] < $base + $steps} {
            lappend chain [add_stage $branch $chain $spine]
        }
        set advance [column_advance $names]
        puts [format "Trim: %s branch %+d stages of %.1f ps, %.1f ps ahead" $branch $steps $stage $advance]
        if {$advance >= $advance_least && $advance <= $advance_most && abs($advance - $advance_aim) <= 1.0} break
        set end   [expr {[llength $chain] ? [lindex $chain end] : ""}]
        set sizes [expr {[llength $chain] ? $stage_cells : [list ""]}]
        set best  [list [expr {$end ne "" ? [[$end getMaster] getName] : ""}] [[$spine getMaster] getName] $advance]
        foreach cell $sizes {
            if {$cell ne ""} {
                replace_cell [$end getName] $cell
            }
            foreach spine_cell $spine_cells {
                replace_cell [$spine getName] $spine_cell
                set ahead [column_advance $names]
                if {[band_distance $ahead] < [band_distance [lindex $best 2]] ||
                    ([band_distance $ahead] == 0 &&
                     abs($ahead - $advance_aim) < abs([lindex $best 2] - $advance_aim))} {
                    set best [list $cell $spine_cell $ahead]
                }
            }
        }
        lassign $best cell spine_cell
        if {$cell ne ""} {
            replace_cell [$end getName] $cell
        }
        replace_cell [$spine getName] $spine_cell
        set advance [column_advance $names]
        puts [format "Trim: %s branch's trunk-end cell %s and spine %s, %.1f ps ahead" \
            $branch [expr {$cell ne "" ? $cell : "none"}] $spine_cell $advance]
        if {$advance >= $advance_least && $advance <= $advance_most} break
        lappend outcomes [list $steps $cell $spine_cell $advance]
    }

    # Where neither try reaches the band, the nearer of the two is kept.
    if {[llength $outcomes] == 2 && [band_distance [lindex $outcomes 0 3]] < [band_distance $advance]} {
        lassign [lindex $outcomes 0] steps cell spine_cell
        while {[llength $chain] > max(0, $base + $steps)} {
            remove_stage [lindex $chain end]
            set chain [lrange $chain 0 end-1]
        }
        while {[llength $chain] < $base + $steps} {
            lappend chain [add_stage $branch $chain $spine]
        }
        if {$cell ne ""} {
            replace_cell [[lindex $chain end] getName] $cell
        }
        replace_cell [$spine getName] $spine_cell
        set advance [column_advance $names]
        puts [format "Trim: %s branch back to %+d stages, %.1f ps ahead" $branch $steps $advance]
    }
    foreach inst [concat $chain [list $spine]] {
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The hold margin is that of the clock tree stage, and only the ends that
# miss it are padded, since the earlier stages no longer pad the rest.
# Setup is repaired only where a path is under the margin.
set setup_margin     $setup_aim
set hold_margin      10
set hold_uncertainty 10

source scripts/hold_census.tcl
hold_census "on the extracted routes" $hold_margin $flow_dir/reports/6_1_hold_before.tsv

repair_design
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_options
}
# Ends that sign-off's extraction read under its 9 ps aim get the shortfall
# as extra hold uncertainty at their clock pin, so that the repair pads
# them further. The list comes from a sign-off run of the same layout.
if {[info exists ::env(HOLD_ENDS)] && $::env(HOLD_ENDS) ne ""} {
    set count 0
    foreach line [split [read [open [require_file $::env(HOLD_ENDS)]]] "\n"] {
        if {$line eq "" || [string match "#*" $line]} continue
        lassign [split $line "\t"] end extra
        set name [string map {"[" "\\[" "]" "\\]"} [join [lrange [split $end /] 0 end-1] /]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "hold end $end is not in the layout"
        }
        set clock_pin [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
        set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] [get_pins "[$inst getName]/$clock_pin"]
        incr count
    }
    puts "Hold ends: $count from $::env(HOLD_ENDS)"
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
