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
# AXI gated group
# ----------------------------------------------------------------------------

# The AXI registers behind the configuration gate came 1.8 to 4.9 ps after
# the free ones on extracted wires at every level and in every layout read
# (run 020), while the tree stage's estimates put them together. The mean
# register arrival then falls between the two groups. The block's own
# constraints count the AXI budgets from the register nearest the mean at
# the corner timed, and the hand-off constraints from one register for both
# corners, the one whose early and late arrivals come nearest those of both
# corners' choices (scripts/handoff_sdc.tcl). Where that register is more
# than 0.5 ps off, half the hand-off timing check's tolerance, each gate of
# axi_clk takes the size that brings it nearest, at the levels in
# axi_gate_trim.
proc register_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found "[$inst getName]/CLK"
            continue
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[register_sinks [$output getNet]]
        }
    }
    return $found
}

proc edges {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 6 $pin
    }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    return [list $early $late]
}

# The reference gap of a clock's registers, as the hand-off constraints
# choose their reference: each corner's choice is the register whose
# midway arrival is nearest the mean, and the gap is the least, over the
# registers within 2 ps of the mean at both corners, of the largest
# difference of their early and late arrivals to those of the choices.
proc reference_gap {pins} {
    foreach corner {slow fast} {
        set mid($corner) {}
        foreach pin $pins {
            set pair [edges $pin $corner]
            dict set edge($corner) $pin $pair
            dict set mid($corner) $pin [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
        }
        set mean($corner) [expr {[tcl::mathop::+ {*}[dict values $mid($corner)]] / [dict size $mid($corner)]}]
        set ranked [lmap {pin time} $mid($corner) {list [expr {abs($time - $mean($corner))}] $pin}]
        set chosen($corner) [dict get $edge($corner) [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]]
    }
    set best ""
    foreach pin $pins {
        set near 1
        foreach corner {slow fast} {
            if {abs([dict get $mid($corner) $pin] - $mean($corner)) > 2.0} {
                set near 0
            }
        }
        if {!$near} continue
        set gap 0.0
        foreach corner {slow fast} {
            foreach own [dict get $edge($corner) $pin] target $chosen($corner) {
                set gap [expr {max($gap, abs($own - $target))}]
            }
        }
        if {$best eq "" || $gap < $best} {
            set best $gap
        }
    }
    # No register near the mean at both corners: the hand-off constraints
    # could not be written, and any size that finds one is better.
    if {$best eq ""} {
        return 1e9
    }
    return $best
}

if {$axi_gate_trim} {
    set axi_sinks {}
    foreach pin [all_registers -rise_clock axi_clk -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend axi_sinks "[$inst getName]/CLK"
        }
    }
    set axi_gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set sinks [register_sinks [[$inst findITerm GCLK] getNet]]
        if {[llength $sinks] && [lindex $sinks 0] in $axi_sinks} {
            lappend axi_gates $inst
        }
    }
    if {![llength $axi_gates]} {
        error "axi_clk has no clock gate"
    }
    set gap [reference_gap $axi_sinks]
    puts [format "AXI gate: reference gap %.3f ps" $gap]
    if {$gap >= 1e9} {
        puts "AXI gate: no register within 2 ps of the mean arrival at both corners"
    }
    if {$gap > 0.5} {
        foreach gate $axi_gates {
            set original [[$gate getMaster] getName]
            set touch [$gate isDoNotTouch]
            $gate setDoNotTouch 0
            set best ""
            foreach cell [concat [list $original] $axi_gate_cells] {
                replace_cell [$gate getName] $cell
                set trial [reference_gap $axi_sinks]
                if {$best eq "" || $trial < [lindex $best 1] - 0.01} {
                    set best [list $cell $trial]
                }
            }
            replace_cell [$gate getName] [lindex $best 0]
            $gate setDoNotTouch $touch
            puts [format "AXI gate: %s %s to %s, reference gap %.3f ps, was %.3f ps" \
                [$gate getName] $original {*}$best $gap]
            set gap [lindex $best 1]
        }
    }
}

# ----------------------------------------------------------------------------
# Clock skew trim
# ----------------------------------------------------------------------------

# The tree stage balances the gated branches on estimated wires at FF. On
# extracted wires at SS a branch can come out a few ps before or after the
# rest, and the clk skew there, the latest register arrival less the
# earliest, macros apart, went over the level's 15.0 ps target at the
# derivative (run 020). At the levels in skew_trim_aims, while the skew at
# SS is over the aim, the clock gate, or the gate group's leaf buffer, of
# the earliest and of the latest register takes the size that lowers the
# skew at the least cost in register data hold at FF under the repair's
# 10 ps margin. The aim is 2.0 ps under the target, the most by which
# sign-off's reading has exceeded the flow's (run 019).
proc clk_register_sinks {} {
    set sinks {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set inst [$::block findInst [get_full_name [get_property $pin instance]]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend sinks "[$inst getName]/CLK"
        }
    }
    return $sinks
}

proc register_data_shortfall {margin} {
    set shortfall 0.0
    foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $end endpoint]]
        if {![string match */D $name]} continue
        set inst [$::block findInst [string range $name 0 end-2]]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set start [get_full_name [get_property $end startpoint]]
        if {[string first / $start] < 0} continue
        set shortfall [expr {$shortfall + $margin - [get_property $end slack]}]
    }
    return $shortfall
}

proc skew_of {times} {
    return [expr {[tcl::mathfunc::max {*}[dict values $times]] - [tcl::mathfunc::min {*}[dict values $times]]}]
}

if {[dict exists $skew_trim_aims $level]} {
    set aim [dict get $skew_trim_aims $level]
    set slow_at {}
    foreach pin [clk_register_sinks] {
        dict set slow_at $pin [arrival $pin slow]
    }
    # The knobs: each clock gate of clk that drives registers, and each
    # gate group's leaf buffer, with the registers that each moves.
    set knobs {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]]} continue
        if {[string match ICG* $master]} {
            set sinks [register_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {^group_clock_\d+$} [$inst getName]]} {
            set sinks [register_sinks [[$inst findITerm Y] getNet]]
        } else {
            continue
        }
        if {[llength $sinks] && [dict exists $slow_at [lindex $sinks 0]]} {
            dict set knobs $inst $sinks
        }
    }
    set skew [skew_of $slow_at]
    puts [format "Skew trim: clk skew at SS %.1f ps, aim %.1f ps, %d gates and group buffers" $skew $aim [dict size $knobs]]
    set shortfall ""
    for {set round 0} {$round < 8 && $skew > $aim} {incr round} {
        set ordered [lsort -real -stride 2 -index 1 $slow_at]
        set extremes [list [lindex $ordered 0] [lindex $ordered end-1]]
        set candidates {}
        dict for {knob sinks} $knobs {
            foreach pin $extremes {
                if {$pin in $sinks && $knob ni $candidates} {
                    lappend candidates $knob
                }
            }
        }
        if {$shortfall eq ""} {
            set shortfall [register_data_shortfall 10]
        }
        set best ""
        foreach knob $candidates {
            set sinks [dict get $knobs $knob]
            set original [[$knob getMaster] getName]
            set cells [expr {[string match ICG* $original] ? $clock_gate_cells : $group_buffer_cells}]
            set touch [$knob isDoNotTouch]
            $knob setDoNotTouch 0
            foreach cell $cells {
                if {$cell eq $original} continue
                replace_cell [$knob getName] $cell
                set trial $slow_at
                foreach pin $sinks {
                    dict set trial $pin [arrival $pin slow]
                }
                set trial_skew [skew_of $trial]
                if {$trial_skew > $skew - 0.3} continue
                set cost [expr {[register_data_shortfall 10] - $shortfall}]
                if {$best eq "" || $cost < [lindex $best 3] - 0.5
                    || ($cost < [lindex $best 3] + 0.5 && $trial_skew < [lindex $best 2])} {
                    set best [list $knob $cell $trial_skew $cost $original]
                }
            }
            replace_cell [$knob getName] $original
            $knob setDoNotTouch $touch
        }
        if {$best eq ""} {
            puts "Skew trim: no size of the gates of the earliest and latest registers lowers the skew"
            break
        }
        lassign $best knob cell trial_skew cost original
        replace_cell [$knob getName] $cell
        foreach pin [dict get $knobs $knob] {
            dict set slow_at $pin [arrival $pin slow]
        }
        set shortfall [expr {$shortfall + $cost}]
        puts [format "Skew trim: %s %s to %s, clk skew at SS %.1f ps, was %.1f ps, register data hold shortfall at FF %+.1f ps" \
            [$knob getName] $original $cell [skew_of $slow_at] $skew $cost]
        set skew [skew_of $slow_at]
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
