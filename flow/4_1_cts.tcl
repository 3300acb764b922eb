# ============================================================================
# 4_1_cts.tcl : clock trees, scan order and macro clock advance
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl
source scripts/hold_census.tcl

set placed_odb $flow_dir/3_4_detail.odb
if {[info exists ::env(PLACED_ODB)]} {
    set placed_odb $::env(PLACED_ODB)
}
open_corners [require_file $placed_odb]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The enable reaches every scan flop and clock gate. Its loads are gathered
# in bands across the core, so that each group is compact, and each group
# gets a buffer at its centre, level by level until the port buffer drives
# few enough.
set scan_group_size  24
set scan_buffer_cell BUFx4_ASAP7_75t_L

proc group_loads {loads size} {
    set count [llength $loads]
    set core  [$::block getCoreArea]
    set band  [expr {max(1, int(sqrt(double([$core dx]) * [$core dy] * $size / $count)))}]
    set order {}
    foreach load $loads {
        lassign $load iterm x y
        set row [expr {int(($y - [$core yMin]) / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend order [list $row $key $load]
    }
    set order [lsort -integer -index 0 [lsort -integer -index 1 $order]]
    set groups {}
    for {set first 0} {$first < $count} {incr first $size} {
        lappend groups [lmap entry [lrange $order $first [expr {$first + $size - 1}]] {lindex $entry 2}]
    }
    return $groups
}

proc build_fanout_tree {net cell size prefix} {
    set master [$::db findMaster $cell]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    set level 0
    set added 0
    while {[llength $loads] > $size} {
        set next {}
        set index 0
        foreach group [group_loads $loads $size] {
            set name   ${prefix}_${level}_$index
            set buffer [odb::dbInst_create $::block $master $name]
            set output [odb::dbNet_create $::block ${name}_net]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign $load iterm x y
                $iterm disconnect
                $iterm connect $output
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
            incr added
        }
        set loads $next
        incr level
    }
    return [list $added $level]
}

# Placement may have buffered the enable already. Every net of its tree
# that still drives more loads than a group is split further.
proc fanout_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^BUF} [$master getName]]} {
            lappend found {*}[fanout_nets [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $found
}

set index   0
set added   0
set largest 0
foreach scan_net [fanout_nets [[$block findBTerm scan_en] getNet]] {
    set loads [llength [$scan_net getITerms]]
    set largest [expr {max($largest, $loads)}]
    if {$loads <= 2 * $scan_group_size} continue
    lassign [build_fanout_tree $scan_net $scan_buffer_cell $scan_group_size scan_enable_${index}] \
        buffers levels
    incr added $buffers
    incr index
}
puts "Scan enable: largest net $largest loads, $added buffers added on $index nets"
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The SRAM clock pins and their clock gates are taken off before the tree is
# built, since the tree builder would balance them with the registers. Each
# macro gate serves one branch: a ping-pong index of the capture buffers in
# the west column, or the history column in the east. After the tree each
# gate is hung on the clock port in place of a trunk buffer, and its branch
# is delayed so that its pins see the edge ahead of the registers.
set core_clock_net [[$block findBTerm clk] getNet]
set macro_branches {}
set macro_gates    {}
set macro_columns  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set gate ""
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
            set gate [$load getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] ||
        [[$gate findITerm CLK] getNet] ne $core_clock_net} {
        error "[$inst getName] is not clocked through a clock gate on the clk port"
    }
    set column [expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? "west" : "east"}]
    dict lappend macro_branches [$gate getName] $iterm
    dict set macro_columns [$gate getName] $column
    $iterm disconnect
}
set names {}
dict for {gate_name column} $macro_columns {
    dict lappend names $column $gate_name
}
dict for {column gate_names} $names {
    set index 0
    foreach gate_name [lsort $gate_names] {
        set branch [expr {[llength $gate_names] > 1 ? "${column}_$index" : $column}]
        set gate [$block findInst $gate_name]
        dict set macro_gates $branch $gate
        dict set branch_columns $branch $column
        dict set branch_pins $branch [dict get $macro_branches $gate_name]
        [$gate findITerm CLK] disconnect
        incr index
    }
}
set macro_branches $branch_pins
puts "Macro gates: [join [lmap {branch gate} $macro_gates {format "%s %s" $branch [$gate getName]}] {, }]"

set clock_buffers [list \
    BUFx4_ASAP7_75t_L \
    BUFx6f_ASAP7_75t_L \
    BUFx8_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L]
# The tree options from the tool folder bound the builder's skew at 10 ps,
# its own figure for the tree of release 1.2. Left unbounded, the builder
# kept whatever skew its clusters gave. With the release 1.3 netlist it
# reported 15.9 ps against 9.7, sized four clock gates down to ICGx2 to
# ICGx5, hung gates that pass data to each other on branches one level
# apart and stretched leaf clusters over 34 um (run 015).
set cts_args [list \
    -buf_list                     $clock_buffers \
    -root_buf                     BUFx12_ASAP7_75t_L \
    -sink_clustering_size         24 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets \
    {*}$tree_options]

# The builder may size a clock gate down from the ICGx4 that synthesis
# gave it. On the release 1.4 netlist it sized the accumulators' gate down
# to ICGx2 and hung four levels of buffers behind it, and that subtree came
# 9 ps after the rest at SS at sign-off, which set the clock skew (run
# 015). The smaller gates are barred while the tree is built.
set small_gates [get_lib_cells {*/ICGx1_* */ICGx2_* */ICGx2p67DC_* */ICGx3_*}]
set_dont_use $small_gates
clock_tree_synthesis {*}$cts_args
unset_dont_use $small_gates

estimate_parasitics -placement
read_built_constraints

proc report_trees {when} {
    foreach corner {slow fast} {
        puts [format "Trees %s at %s: clk %.1f ps, axi_clk %.1f ps" $when $corner \
            [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
    }
}
report_trees built


# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

proc arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "no rising clock arrival at $pin"
}

# A buffer placed at x y is put between a net and some of its loads.
proc insert_delay {net loads cell name x y} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $cell] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    return $buffer
}

proc remove_delay {buffer} {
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

# Delays are added ahead of the given pin, placed at x y, while the measured
# gap to the target shrinks. A buffer that overshoots is removed.
proc delay_until {iterm x y measure target cell prefix} {
    set gap [expr {$target - [{*}$measure]}]
    for {set index 0} {$index < 40 && $gap > 0} {incr index} {
        set buffer [insert_delay [$iterm getNet] [list $iterm] $cell ${prefix}_$index $x [expr {$y + 2 * $::dbu}]]
        detailed_placement
        estimate_parasitics -placement
        set after [expr {$target - [{*}$measure]}]
        puts [format "Delay: %s_%d, %.1f ps short of the target, was %.1f ps" $prefix $index $after $gap]
        if {abs($after) > abs($gap)} {
            remove_delay $buffer
            estimate_parasitics -placement
            break
        }
        set gap $after
        set iterm [$buffer findITerm A]
    }
    return $gap
}

proc mean_arrival {pins corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin $corner]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The one load of a clock port net that leads to the register tree.
proc tree_root {port} {
    set found {}
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match macro_clock_* [$inst getName]] && $inst ni [dict values $::macro_gates]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "the $port port net has [llength $found] tree roots, not one"
    }
    return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Clock gate groups on one net
# ----------------------------------------------------------------------------

# Where one gated branch captures straight from another's registers and the
# two trees part near the root, the derates on both long halves cost about
# 10 ps of hold at the fast corner. Such gates are hung on one clock net.
#
# The pairs are taken from the register data ends within 20 ps of hold, by
# launching and capturing gate. The register copies between gated branches
# (shadow to snapshot, accumulators to the holding register, lane to lane
# total, pending stamps to shadow) all lie within 20 ps, while which of
# them miss 10 ps depends on where the builder happened to hang each gate
# (run 015). Pairs that share a gate form one group, such as pending stamps,
# shadow and snapshot, and the group moves onto the clock net of the gate
# that launches the most ends. One move per pair would undo the one before.
#
# The move is kept only if it leaves no more register data ends under
# 10 ps, since a subtree built for a later place in the tree then arrives
# early and every path out of it loses hold.
set pair_margin 20
set pair_ends   20

# Crossings between clk and axi_clk are timed as one core period and can
# show up as pairs, but a gate must never move to the other clock's tree.
# At two lanes the window sums' gate came out paired with the AXI
# configuration gate, which reads window_k (run 016).
proc clock_port {gate} {
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "[$gate getName] reaches no clock port"
}

proc transfer_groups {margin} {
    hold_census "within $margin ps" $margin
    set group_of {}
    set pairs {}
    dict for {pair count} $::census_pairs {
        lassign $pair launch capture
        if {$count < $::pair_ends || $launch eq $capture} continue
        set launch_gate  [$::block findInst $launch.u_icg]
        set capture_gate [$::block findInst $capture.u_icg]
        if {$launch_gate eq "NULL" || $capture_gate eq "NULL"} continue
        if {[clock_port $launch_gate] ne [clock_port $capture_gate]} continue
        lappend pairs [list $count $launch_gate $capture_gate]
        foreach gate [list $launch_gate $capture_gate] {
            if {![dict exists $group_of $gate]} {
                dict set group_of $gate $gate
            }
        }
        set first  [dict get $group_of $launch_gate]
        set second [dict get $group_of $capture_gate]
        if {$first ne $second} {
            dict for {gate group} $group_of {
                if {$group eq $second} {
                    dict set group_of $gate $first
                }
            }
        }
    }
    set groups   {}
    set launched {}
    foreach entry $pairs {
        lassign $entry count launch_gate capture_gate
        dict incr launched $launch_gate $count
        dict lappend groups [dict get $group_of $launch_gate] $entry
        puts [format "Gate pairs: %s captures from %s at %d ends within %d ps" \
            [$capture_gate getName] [$launch_gate getName] $count $margin]
    }
    set ordered {}
    dict for {group entries} $groups {
        set gates {}
        foreach entry $entries {
            foreach gate [lrange $entry 1 2] {
                if {$gate ni $gates} {
                    lappend gates $gate
                }
            }
        }
        set anchor [lindex [lsort -integer -decreasing -index 1 [lmap gate $gates \
            {list $gate [expr {[dict exists $launched $gate] ? [dict get $launched $gate] : 0}]}]] 0 0]
        set total [tcl::mathop::+ 0 {*}[lmap entry $entries {lindex $entry 0}]]
        lappend ordered [list $total $gates $anchor]
    }
    return [lmap item [lsort -integer -decreasing -index 0 $ordered] {lrange $item 1 2}]
}

proc register_data_ends {label} {
    hold_census $label 10
    return [expr {[dict exists $::census_kinds "register data"] ? [dict get $::census_kinds "register data"] : 0}]
}
hold_census "with the built tree" 10
set ends_before [expr {[dict exists $::census_kinds "register data"] ? [dict get $::census_kinds "register data"] : 0}]

proc branch_arrival {gate corner} {
    set sinks [register_sinks [[$gate findITerm GCLK] getNet]]
    return [mean_arrival $sinks $corner]
}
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

# Span of the register arrivals of the whole tree at each corner, before any
# gate is joined.
proc sink_span {pins corner} {
    set times [lmap pin $pins {arrival $pin $corner}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
if {$join_span} {
    set tree_sinks {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend tree_sinks [get_full_name $pin]
        }
    }
    foreach corner $join_corners {
        set tree_span($corner) [sink_span $tree_sinks $corner]
        puts [format "Gate pairs: register arrivals at %s span %.1f to %.1f ps before the joins" \
            $corner {*}$tree_span($corner)]
    }
}

# At the levels in group_leaf (flow/platform.tcl) a group's gates are not
# hung on the anchor's own leaf net. The tree builder balanced each gate's
# subtree by where it hung the gate, and those leaf nets drive two or three
# gates each: at the derivative the extra gates came 6 to 9 ps later on the
# anchor's leaf and the correction gate 4 ps earlier than their branches had
# been, the bound and the census undid every move, and the register file's
# copies took 611 hold buffers (run 020). The group gets a leaf buffer of its
# own, beside the anchor's leaf buffer on the same parent net and placed
# among the gates, sized so that the group's mean branch arrival at FF is
# what it was. Each gate then takes the size (join_gate_cells) that brings
# its branch nearest the group's mean before the move, at FF and, half
# weighted, at SS, and a gate still more than the bound early gets delay
# cells ahead of its clock pin. The bound and the census below judge the
# result as before. The other levels keep the anchor's leaf net.
set group_gate_cells {ICGx4_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L
                      ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "the clock net [$net getName] has no driver"
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Each moved gate goes back to its own net and its own size.
proc restore_gates {moved} {
    foreach {gate net master} $moved {
        set pin [$gate findITerm CLK]
        $pin disconnect
        $pin connect $net
        if {[[$gate getMaster] getName] ne $master} {
            replace_cell [$gate getName] $master
        }
    }
}

# Delay cells ahead of a gate that went back to its own net drive nothing.
proc remove_unloaded_delays {name} {
    set again 1
    while {$again} {
        set again 0
        foreach inst [$::block getInsts] {
            if {![string match ${name}_g*_delay_* [$inst getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {[llength [$net getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set again 1
        }
    }
}

proc remove_group_buffer {buffer} {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            error "the group buffer [$buffer getName] still drives [[$iterm getInst] getName]"
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

set joined_groups {}
if {$group_leaf} {
    set group_index 0
    foreach group [transfer_groups $pair_margin] {
        lassign $group gates anchor
        set names [join [lmap gate $gates {$gate getName}] ", "]
        foreach corner {fast slow} {
            set spread($corner) [lmap gate $gates {branch_arrival $gate $corner}]
        }
        set before [lmap value $spread(fast) {format %.1f $value}]
        set target_fast [mean $spread(fast)]
        set target_slow [mean $spread(slow)]

        set leaf_driver [net_driver [[$anchor findITerm CLK] getNet]]
        set parent [[$leaf_driver findITerm A] getNet]
        set points {}
        foreach gate $gates {
            lassign [[$gate findITerm CLK] getAvgXY] ok x y
            lappend points [list $x $y]
        }
        set name group_clock_$group_index
        incr group_index
        set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
        set group_net [odb::dbNet_create $block ${name}_net]
        $group_net setSigType CLOCK
        $buffer setLocation [expr {round([mean [lmap point $points {lindex $point 0}]])}] \
            [expr {round([mean [lmap point $points {lindex $point 1}]])}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $group_net
        set moved {}
        foreach gate $gates {
            set pin [$gate findITerm CLK]
            lappend moved $gate [$pin getNet] [[$gate getMaster] getName]
            $pin disconnect
            $pin connect $group_net
        }
        detailed_placement
        estimate_parasitics -placement

        set best ""
        foreach cell $group_buffer_cells {
            replace_cell $name $cell
            set error [expr {abs([mean [lmap gate $gates {branch_arrival $gate fast}]] - $target_fast)}]
            if {$best eq "" || $error < $best} {
                set best $error
                set chosen $cell
            }
        }
        replace_cell $name $chosen
        foreach gate $gates {
            set best ""
            foreach cell [concat [list [[$gate getMaster] getName]] $join_gate_cells] {
                replace_cell [$gate getName] $cell
                set error [expr {abs([branch_arrival $gate fast] - $target_fast)
                                 + 0.5 * abs([branch_arrival $gate slow] - $target_slow)}]
                if {$best eq "" || $error < $best} {
                    set best $error
                    set gate_cell $cell
                }
            }
            replace_cell [$gate getName] $gate_cell
        }
        detailed_placement
        estimate_parasitics -placement

        # A gate whose subtree is so much faster than the others' that no
        # size brings it within the bound gets delay cells ahead of its
        # clock pin. At the speed grade the accumulator total gate came
        # 20 ps before the moment lane's on the group's buffer (run 020).
        # The delay cells load the group's net, so the buffer is sized again.
        set delayed 0
        foreach gate $gates {
            if {[branch_arrival $gate fast] < $target_fast - $join_bound} {
                lassign [[$gate findITerm CLK] getAvgXY] ok x y
                delay_until [$gate findITerm CLK] $x $y [list branch_arrival $gate fast] $target_fast \
                    BUFx2_ASAP7_75t_L ${name}_g[lsearch $gates $gate]_delay
                set delayed 1
            }
        }
        if {$delayed} {
            set best ""
            foreach cell $group_buffer_cells {
                replace_cell $name $cell
                set error [expr {abs([mean [lmap gate $gates {branch_arrival $gate fast}]] - $target_fast)}]
                if {$best eq "" || $error < $best} {
                    set best $error
                    set chosen $cell
                }
            }
            replace_cell $name $chosen
            detailed_placement
            estimate_parasitics -placement
        }
        puts [format "Gate pairs: %s on %s (%s), branches at fast %s ps, were %s ps" $names $name $chosen \
            [join [lmap gate $gates {format %.1f [branch_arrival $gate fast]}] ", "] [join $before ", "]]

        # A gate whose subtree now arrives more than 5 ps after the latest branch
        # of the group before the move, or more than 5 ps before the earliest,
        # goes back to its own net, since it would set the clock skew. At two
        # lanes the correction gate's branch came 11.7 ps before the group's
        # earliest once joined, and its registers set a skew of 31.0 ps at
        # sign-off (run 017).
        set kept {}
        set returned {}
        foreach {gate net master} $moved {
            set outside 0
            foreach corner $join_corners {
                set latest   [tcl::mathfunc::max {*}$spread($corner)]
                set earliest [tcl::mathfunc::min {*}$spread($corner)]
                set at [branch_arrival $gate $corner]
                if {$at > $latest + $join_bound || $at < $earliest - $join_bound} {
                    set outside 1
                }
                if {$join_span} {
                    lassign [sink_span [register_sinks [[$gate findITerm GCLK] getNet]] $corner] low high
                    lassign $tree_span($corner) tree_low tree_high
                    if {$low < $tree_low || $high > $tree_high} {
                        puts [format "Gate pairs: %s joined spans %.1f to %.1f ps at %s, outside the tree's %.1f to %.1f ps" \
                            [$gate getName] $low $high $corner $tree_low $tree_high]
                        set outside 1
                    }
                }
            }
            if {$outside} {
                restore_gates [list $gate $net $master]
                lappend returned [$gate getName]
            } else {
                lappend kept $gate $net $master
            }
        }
        remove_unloaded_delays $name
        if {[llength $returned]} {
            puts "Gate pairs: [join $returned {, }] back on their own clock nets, more than [format %g $join_bound] ps outside the group's branches"
        }
        if {[llength $kept] < 6} {
            restore_gates $kept
            remove_unloaded_delays $name
            remove_group_buffer $buffer
            detailed_placement
            estimate_parasitics -placement
            puts "Gate pairs: $names left on their own clock nets, fewer than two gates within the bound"
            continue
        }
        estimate_parasitics -placement
        set ends_after [register_data_ends "with the group of [$anchor getName] joined"]
        if {$ends_after > $ends_before} {
            restore_gates $kept
            remove_unloaded_delays $name
            remove_group_buffer $buffer
            detailed_placement
            estimate_parasitics -placement
            puts [format "Gate pairs: %s left on their own clock nets; joined, %d register data ends under 10 ps against %d" \
                $names $ends_after $ends_before]
            continue
        }
        set ends_before $ends_after
        if {[llength [[[$buffer findITerm Y] getNet] getITerms]] == 1} {
            remove_group_buffer $buffer
            detailed_placement
            estimate_parasitics -placement
        }
        set joined [lmap {gate net master} $kept {set gate}]
        lappend joined_groups $joined
        puts [format "Gate pairs: %s now on %s; branches at fast %s ps, were %s ps" \
            [join [lmap gate $joined {$gate getName}] ", "] $name \
            [join [lmap gate $joined {format %.1f [branch_arrival $gate fast]}] ", "] $before]
    }
} else {
    foreach group [transfer_groups $pair_margin] {
        lassign $group gates anchor
        set shared_net [[$anchor findITerm CLK] getNet]
        set before [lmap gate $gates {format %.1f [branch_arrival $gate fast]}]
        foreach corner $join_corners {
            set spread($corner) [lmap gate $gates {format %.1f [branch_arrival $gate $corner]}]
        }
        set moved {}
        foreach gate $gates {
            set pin [$gate findITerm CLK]
            if {[$pin getNet] eq $shared_net} continue
            lappend moved $pin [$pin getNet]
            $pin disconnect
            $pin connect $shared_net
        }
        estimate_parasitics -placement

        # A gate whose subtree now arrives more than 5 ps after the latest branch
        # of the group before the move, or more than 5 ps before the earliest,
        # goes back to its own net, since it would set the clock skew. At two
        # lanes the correction gate's branch came 11.7 ps before the group's
        # earliest once joined, and its registers set a skew of 31.0 ps at
        # sign-off (run 017).
        set kept {}
        set returned {}
        foreach {pin net} $moved {
            set gate [$pin getInst]
            set outside 0
            foreach corner $join_corners {
                set latest   [tcl::mathfunc::max {*}$spread($corner)]
                set earliest [tcl::mathfunc::min {*}$spread($corner)]
                set at [branch_arrival $gate $corner]
                if {$at > $latest + $join_bound || $at < $earliest - $join_bound} {
                    set outside 1
                }
                if {$join_span} {
                    lassign [sink_span [register_sinks [[$gate findITerm GCLK] getNet]] $corner] low high
                    lassign $tree_span($corner) tree_low tree_high
                    if {$low < $tree_low || $high > $tree_high} {
                        puts [format "Gate pairs: %s joined spans %.1f to %.1f ps at %s, outside the tree's %.1f to %.1f ps" \
                            [$gate getName] $low $high $corner $tree_low $tree_high]
                        set outside 1
                    }
                }
            }
            if {$outside} {
                $pin disconnect
                $pin connect $net
                lappend returned [$gate getName]
            } else {
                lappend kept $pin $net
            }
        }
        if {[llength $returned]} {
            estimate_parasitics -placement
            puts "Gate pairs: [join $returned {, }] back on their own clock nets, more than [format %g $join_bound] ps outside the group's branches"
        }
        set moved $kept
        set after [lmap gate $gates {format %.1f [branch_arrival $gate fast]}]
        set names [join [lmap gate $gates {$gate getName}] ", "]
        set ends_after [register_data_ends "with the group of [$anchor getName] joined"]
        if {$ends_after > $ends_before} {
            foreach {pin net} $moved {
                $pin disconnect
                $pin connect $net
            }
            estimate_parasitics -placement
            puts [format "Gate pairs: %s left on their own clock nets; joined on the net of %s, branches at fast %s ps, were %s ps, and %d register data ends under 10 ps against %d" \
                $names [$anchor getName] [join $after ", "] [join $before ", "] $ends_after $ends_before]
            continue
        }
        set ends_before $ends_after
        lappend joined_groups $gates
        puts [format "Gate pairs: %s now on the clock net of %s; branches at fast %s ps, were %s ps" \
            $names [$anchor getName] [join $after ", "] [join $before ", "]]
    }
}
hold_census "with the gates paired" 10

# ----------------------------------------------------------------------------
# Macro clock advance
# ----------------------------------------------------------------------------

# The macro pins see the edge about 50 ps before the mean register arrival
# at the fast corner (the history column 70 ps at 833 ps). The ECO stage
# trims them into their level's band (flow/platform.tcl), since their read
# sets setup and their write data the worst hold. This gives the SRAM inputs their
# 50 ps hold without delay cells on 1,088 pins. At 40 ps the hold repair
# here padded 16 macro inputs that the trim later covered (run 015).
#
# Each capture branch keeps 10 ps in hand, so that its chain has a stage
# that the ECO stage can take out again once the wires are extracted,
# where the long trunks come out up to 15 ps off the estimate. The history
# branch keeps none: its long trunk came out 9.7 ps further ahead on
# extracted wires (run 015), which the ECO stage answers by adding stages,
# and a reserve there would delay the whole register tree by another
# stage.
set chain_reserve {west 10.0 east 0.0}
proc macro_advance {column} {
    return [dict get $::tree_advance $column]
}

# Each branch starts at its clock gate, which takes the place of a trunk
# buffer at the clock port, so that the whole branch and its delay chain
# stop with it. The gate drives the trunk to a buffer in the middle of its
# macros, where the delay chain sits, and a buffer beside each macro pin.
# A clock pin takes 25 fF, which would skew pins on a shared net by some
# 30 ps. The history gate drives the longest trunk and is an ICGx8DC, as an
# ICGx4 alone is slow on it at SS. The capture gates keep their ICGx4,
# whose clock pin loads the port less than a third as much, with a BUFx12f
# behind each to drive the trunk: driven by the gate alone, the trunk came
# out about 20 ps later on extracted wires than on the estimate (run 016). Their
# chains have stages to spare for the extra cell. The history pins get a
# BUFx8 each, since a BUFx4 took 64 ps at SS to drive one (run 016), and
# that branch sets how far the register tree must be delayed.
set gate_cells  {west ICGx4_ASAP7_75t_L east ICGx8DC_ASAP7_75t_L}
set trunk_cells {west BUFx12f_ASAP7_75t_L east {}}
set leaf_cells  {west BUFx4_ASAP7_75t_L east BUFx8_ASAP7_75t_L}
proc place_buffer {cell name x y input output} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $cell] $name]
    set net    [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    if {$output ne ""} {
        $output connect $net
    }
    return $net
}

lassign [[$block findBTerm clk] getFirstPinLocation] ok port_x port_y
set port_y [expr {$port_y + 2 * $dbu}]
set spines {}
dict for {branch pins} $macro_branches {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $pins]
    set spine_x [expr {$sum_x / $count}]
    set spine_y [expr {$sum_y / $count}]

    set gate [dict get $macro_gates $branch]
    set cell [dict get $gate_cells [dict get $branch_columns $branch]]
    if {[[$gate getMaster] getName] ne $cell && ![$gate swapMaster [$db findMaster $cell]]} {
        error "[$gate getName] takes no $cell"
    }
    $gate setLocation $port_x $port_y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $core_clock_net
    set trunk [[$gate findITerm GCLK] getNet]
    $trunk setSigType CLOCK
    set cell [dict get $trunk_cells [dict get $branch_columns $branch]]
    if {$cell ne ""} {
        set trunk [place_buffer $cell macro_clock_${branch}_trunk $port_x $port_y $trunk ""]
    }

    set spine [place_buffer BUFx8_ASAP7_75t_L macro_clock_${branch}_spine $spine_x $spine_y $trunk ""]
    dict set spines $branch [list [[$block findInst macro_clock_${branch}_spine] findITerm A] $spine_x $spine_y]
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok x y
        place_buffer [dict get $leaf_cells [dict get $branch_columns $branch]] [[$iterm getInst] getName]_clock \
            $x $y $spine $iterm
    }
}
detailed_placement
estimate_parasitics -placement

# The far branch is longer than the core tree allows for, so the core tree
# is delayed at its root until every branch can be clocked its advance and
# reserve ahead of it. Each branch is then delayed to that advance.
proc branch_advance {branch} {
    set names [lmap iterm [dict get $::macro_branches $branch] {pin_name $iterm}]
    return [expr {[mean_clock_arrival clk fast] - [mean_arrival $names fast]}]
}
proc least_spare_advance {} {
    set least ""
    dict for {branch column} $::branch_columns {
        set spare [expr {[branch_advance $branch] - [macro_advance $column] - [dict get $::chain_reserve $column]}]
        if {$least eq "" || $spare < $least} {
            set least $spare
        }
    }
    return $least
}
set gap [delay_until [tree_root clk] $port_x $port_y least_spare_advance 0.0 \
    BUFx2_ASAP7_75t_L clk_root_delay]
report_trees "with the root delay"

# The lag of a branch behind the registers, measured afresh each time, as
# the chains load the port net and move the register tree too.
proc column_lag {names} {
    return [expr {[mean_arrival $names fast] - [mean_clock_arrival clk fast]}]
}

dict for {branch pins} $macro_branches {
    set names [lmap iterm $pins {pin_name $iterm}]
    lassign [dict get $spines $branch] root spine_x spine_y
    set column [dict get $branch_columns $branch]
    set gap [delay_until $root $spine_x $spine_y [list column_lag $names] [expr {-[macro_advance $column]}] \
        BUFx2_ASAP7_75t_L macro_clock_${branch}_delay]
    foreach name $names {
        puts [format "Macro clocks: %s branch %s at %.1f ps, %.1f ps ahead of the registers at fast" \
            $name $branch [arrival $name fast] [expr {[mean_clock_arrival clk fast] - [arrival $name fast]}]]
    }
}

# ----------------------------------------------------------------------------
# Tree balance
# ----------------------------------------------------------------------------

# The AXI tree has a few hundred sinks and comes out far earlier than the
# core tree. The crossings between them are timed, so the earlier tree is
# delayed at its root until the mean register arrivals agree at the slow
# corner, first in steps of a BUFx2 and then of a BUFx4. The chain scales
# less than a tree from slow to fast, which leaves the fast corner some
# 10 ps apart.
proc tree_gap {first second} {
    return [expr {[mean_clock_arrival $first slow] - [mean_clock_arrival $second slow]}]
}

set core_arrival [mean_clock_arrival clk slow]
set axi_arrival  [mean_clock_arrival axi_clk slow]
if {$core_arrival > $axi_arrival} {
    lassign {clk axi_clk} late early
} else {
    lassign {axi_clk clk} late early
}
lassign [[$block findBTerm $early] getFirstPinLocation] ok x y
delay_until [tree_root $early] $x [expr {$y + 2 * $dbu}] [list tree_gap $early $late] 0.0 \
    BUFx2_ASAP7_75t_L ${early}_balance
set gap [delay_until [tree_root $early] $x [expr {$y + 2 * $dbu}] [list tree_gap $early $late] 0.0 \
    BUFx4_ASAP7_75t_L ${early}_trim]
puts [format "Tree balance: %s delayed, %.1f ps left at slow" $early $gap]

foreach inst [$block getInsts] {
    if {[regexp {(_delay|_balance|_trim)_[0-9]+$|^macro_clock_|_macro_clock$} [$inst getName]]} {
        set_dont_touch [$inst getName]
    }
}
foreach gate [dict values $macro_gates] {
    set_dont_touch [$gate getName]
}

hold_census "with the placed scan order" 10

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------

# A scan link has only a clock-to-output ahead of the next flop, so its hold
# depends on how much clock path the two flops share. Each domain's flops
# are walked depth first through its tree, with the loads of every clock net
# taken nearest first, and the walk is cut into chains of equal length.
# Consecutive flops then hang on one leaf net wherever a leaf allows, and a
# link between branches comes only where a branch ends.
proc load_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc tree_walk {net from_x from_y} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        lappend loads [list $iterm {*}[load_location $iterm]]
    }
    set order {}
    set x $from_x
    set y $from_y
    while {[llength $loads]} {
        set best 0
        set best_distance ""
        set index 0
        foreach load $loads {
            set distance [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $loads $best] iterm x y
        set loads [lreplace $loads $best $best]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend order $inst
            }
            continue
        }
        set output ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set output [$other getNet]
            }
        }
        if {$output ne ""} {
            set below [tree_walk $output $x $y]
            if {[llength $below]} {
                lappend order {*}$below
                lassign [location [lindex $below end]] x y
            }
        }
    }
    return $order
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach other [$inst getITerms] {
                if {[$other getNet] ne $net && [$other getNet] ne "NULL" && [$other isOutputSignal]} {
                    return [$other getNet]
                }
            }
        }
    }
    return $net
}

# Buffers that placement or design repair put on the old links are left
# without loads once the links move, and are removed.
proc remove_unloaded_buffers {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$::block getInsts] {
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            if {[$inst isDoNotTouch]} continue
            set output [[$inst getFirstOutput] getNet]
            if {$output eq "NULL"} continue
            if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} continue
            if {[$output getSigType] eq "CLOCK"} continue
            set input [$inst findITerm A]
            $input disconnect
            [$inst getFirstOutput] disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set again 1
        }
    }
    return $removed
}

set chain_count [dict create clk {} axi_clk {}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict lappend chain_count [expr {$chain in $axi_chains ? "axi_clk" : "clk"}] $chain
}

set assignment {}
foreach domain {clk axi_clk} {
    lassign [[$block findBTerm $domain] getFirstPinLocation] found x y
    set sequence [tree_walk [[$block findBTerm $domain] getNet] $x $y]
    set numbers [dict get $chain_count $domain]
    set size [expr {int(ceil(double([llength $sequence]) / [llength $numbers]))}]
    set index 0
    foreach number $numbers {
        dict set assignment $number [lrange $sequence [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        incr index
    }
    puts "Scan order: $domain tree walked, [llength $sequence] flops"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set walked [tcl::mathop::+ {*}[lmap {number chain} $assignment {llength $chain}]]
if {$walked != $scan_flops} {
    error "the clock trees reach $walked scan flops of $scan_flops"
}

# The first retiming flop behind a reset synchronizer takes the reset as
# its data, so no chain may end on it.
proc keep_off_end {chain} {
    set last [lindex $chain end]
    if {[llength $chain] > 1 && [regexp {reset\.retimed_n\\?\[0\\?\]} [$last getName]]} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }
    return $chain
}

set first_nets {}
dict for {number chain} $assignment {
    dict set first_nets $number [port_net "scan_in\[$number\]"]
}
dict for {number chain} $assignment {
    foreach inst $chain {
        [$inst findITerm SI] disconnect
    }
}
set listing [open $flow_dir/4_1_chains.tsv w]
puts $listing [join {chain position flop clock_net x_um y_um} "\t"]
dict for {number chain} $assignment {
    set chain [keep_off_end $chain]
    set in_net [dict get $first_nets $number]
    set position 0
    foreach inst $chain {
        [$inst findITerm SI] connect $in_net
        set in_net [[$inst findITerm QN] getNet]
        lassign [location $inst] x y
        puts $listing [join [list $number $position [$inst getName] [[[$inst findITerm CLK] getNet] getName] \
            [format %.3f [microns $x]] [format %.3f [microns $y]]] "\t"]
        incr position
    }
    set driver [$block findInst scan_out_driver_$number]
    if {$driver eq "NULL"} {
        error "chain $number has no scan output driver"
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $in_net
    lassign [location [lindex $chain end]] x y
    $driver setLocation $x $y
    puts "Scan order: chain $number, [llength $chain] flops"
}
close $listing
puts "Scan order: [remove_unloaded_buffers] buffers on the old links removed"
detailed_placement
estimate_parasitics -placement
hold_census "with the tree scan order" 10

# ----------------------------------------------------------------------------
# Gate sizes within the joined groups
# ----------------------------------------------------------------------------

# A joined group's branches drift apart once the root delay, the balance and
# the scan order are in. In run 017 the shadow branch came 7 ps after the
# pending stamps and correction branches that it captures from, and the
# snapshot branch after the shadow branch at two lanes, and the hold repair
# padded 116, 49 and 187 of those register copies. Each gate of a joined
# group takes, in turn, the size of ICGx4 or larger that leaves the least
# hold shortfall under the margin over all register data ends at FF, as
# long as its branch stays within the group's spread before the sizing, at
# FF within 2 ps and at SS within it. Without the bound at SS the
# accumulators' gate went from ICGx8DC to ICGx4DC, its registers came last
# at SS and the clock skew rose from 12.0 to 19.4 ps at sign-off (run 017).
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

set shortfall [register_data_shortfall 10]
puts [format "Gate sizes: register data shortfall under 10 ps at fast %.1f ps before sizing" $shortfall]

# At the levels in size_unjoined (flow/platform.tcl) the gates of the pair
# groups that stayed apart are sized as well, each within the span of the
# whole tree's register arrivals at FF and SS. At the speed grade the moment
# lane's gate and the lane total's stay apart, since joining them moved the
# lane's 1,336 registers and raised the register data ends under 10 ps from
# 190 to 443, and their 143 copies took a hold buffer each (run 020).
set size_groups [lmap gates $joined_groups {list $gates 0}]
if {$size_unjoined} {
    set joined_gates [concat {*}$joined_groups]
    set span_sinks {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend span_sinks [get_full_name $pin]
        }
    }
    foreach corner {fast slow} {
        set size_span($corner) [sink_span $span_sinks $corner]
    }
    foreach group [transfer_groups $pair_margin] {
        set apart {}
        foreach gate [lindex $group 0] {
            if {$gate ni $joined_gates} {
                lappend apart $gate
            }
        }
        if {[llength $apart]} {
            lappend size_groups [list $apart 1]
        }
    }
}
foreach entry $size_groups {
    lassign $entry gates in_span
    set arrivals [lmap gate $gates {branch_arrival $gate fast}]
    set earliest [expr {[tcl::mathfunc::min {*}$arrivals] - 2.0}]
    set latest   [expr {[tcl::mathfunc::max {*}$arrivals] + 2.0}]
    set slow_arrivals [lmap gate $gates {branch_arrival $gate slow}]
    set slow_earliest [tcl::mathfunc::min {*}$slow_arrivals]
    set slow_latest   [tcl::mathfunc::max {*}$slow_arrivals]
    if {$in_span} {
        lassign $size_span(fast) earliest latest
        lassign $size_span(slow) slow_earliest slow_latest
    }
    foreach gate $gates {
        set original [[$gate getMaster] getName]
        set chosen   $original
        set touch    [$gate isDoNotTouch]
        $gate setDoNotTouch 0
        foreach cell $group_gate_cells {
            if {$cell eq $original} continue
            replace_cell [$gate getName] $cell
            set at [branch_arrival $gate fast]
            if {$at < $earliest || $at > $latest} continue
            set slow_at [branch_arrival $gate slow]
            if {$slow_at < $slow_earliest || $slow_at > $slow_latest} continue
            set trial [register_data_shortfall 10]
            if {$trial < $shortfall - 0.5} {
                set shortfall $trial
                set chosen $cell
            }
        }
        replace_cell [$gate getName] $chosen
        $gate setDoNotTouch $touch
        if {$chosen ne $original} {
            puts [format "Gate sizes: %s from %s to %s, branch at fast %.1f ps, shortfall %.1f ps" \
                [$gate getName] $original $chosen [branch_arrival $gate fast] $shortfall]
        }
    }
}
detailed_placement
estimate_parasitics -placement
hold_census "with the group gates sized" 10

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
    puts [format "Trees at %s: clk %.1f ps, axi_clk %.1f ps" $corner \
        [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner]]
}
report_clock_skew
report_clock_latency

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold is repaired with a margin because the estimates here run a few ps
# short of the extracted wires, and the block loses a few ps more inside a
# flat top. Only the ends that miss the margin are padded, and no hold cell
# may take a path below the setup margin. Setup is repaired to 80 ps, so
# that the block keeps about 76 ps at SS for the top level's clock and for
# the typical-only macro views. From here on no cone of logic is rebuilt,
# since a rebuilt cone can read a register from more gates and take it past
# the 32 sinks that cloning left.
set setup_margin $setup_aim
set hold_margin  10

repair_design
repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_options
hold_census "before hold repair" $hold_margin $flow_dir/reports/4_1_hold_before.tsv
repair_timing -hold  -hold_margin  $hold_margin -setup_margin $setup_margin {*}$repair_hold_options
detailed_placement
check_placement

estimate_parasitics -placement
report_window_path "after the tree"
report_stage 4_1_cts
save_stage 4_1_cts
