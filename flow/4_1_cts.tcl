# ============================================================================
# 4_1_cts.tcl : clock trees, macro clock advance and scan enable tree
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl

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

# The SRAM clock pins are taken off before the tree is built, since the tree
# builder would balance them with the registers. After the tree they get
# two branches of their own from the clock port, one for each macro column,
# each delayed so that its pins see the edge ahead of the registers.
set core_clock_net [[$block findBTerm clk] getNet]
set macro_branches {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $core_clock_net} {
        error "[$inst getName] is not clocked straight from the clk port"
    }
    set column [expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? "west" : "east"}]
    dict lappend macro_branches $column $iterm
    $iterm disconnect
}

set clock_buffers [list \
    BUFx4_ASAP7_75t_L \
    BUFx6f_ASAP7_75t_L \
    BUFx8_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L]
set cts_args [list \
    -buf_list                     $clock_buffers \
    -root_buf                     BUFx12_ASAP7_75t_L \
    -sink_clustering_size         24 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets]
clock_tree_synthesis {*}$cts_args

read_built_constraints
estimate_parasitics -placement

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
        if {![string match macro_clock_* [[$iterm getInst] getName]]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "the $port port net has [llength $found] tree roots, not one"
    }
    return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Macro clock advance
# ----------------------------------------------------------------------------

# The macro pins see the edge about 40 ps before the mean register arrival
# at the fast corner. This gives the SRAM inputs their 50 ps hold without
# delay cells on 1,088 pins.
set macro_advance 40.0
set chain_reserve 20.0

# Each column gets a branch from the clock port: a buffer at the port, a
# trunk to a buffer in the middle of the column and a buffer beside each
# macro pin. A clock pin takes 25 fF, which would skew pins on a shared
# column net by some 30 ps.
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
dict for {column pins} $macro_branches {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $pins]
    set trunk [place_buffer BUFx12f_ASAP7_75t_L macro_clock_$column $port_x $port_y $core_clock_net ""]
    set spine [place_buffer BUFx8_ASAP7_75t_L macro_clock_${column}_spine \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}] $trunk ""]
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok x y
        place_buffer BUFx4_ASAP7_75t_L [[$iterm getInst] getName]_clock $x $y $spine $iterm
    }
}
detailed_placement
estimate_parasitics -placement

# The far column's branch is longer than the core tree allows for, so the
# core tree is delayed at its root until every column can be clocked the
# full advance ahead of it. Each column is then delayed to that advance.
# The root delay keeps 20 ps in hand, so that each column chain has a few
# stages that the ECO stage can take out again once the wires are
# extracted, where the long trunks come out up to 15 ps off the estimate.
proc least_advance {} {
    set least ""
    dict for {column pins} $::macro_branches {
        set names [lmap iterm $pins {pin_name $iterm}]
        set advance [expr {[mean_clock_arrival clk fast] - [mean_arrival $names fast]}]
        if {$least eq "" || $advance < $least} {
            set least $advance
        }
    }
    return $least
}
set gap [delay_until [tree_root clk] $port_x $port_y least_advance \
    [expr {$macro_advance + $chain_reserve}] BUFx2_ASAP7_75t_L clk_root_delay]
report_trees "with the root delay"

# The lag of a column behind the registers, measured afresh each time, as
# the chains load the port net and move the register tree too.
proc column_lag {names} {
    return [expr {[mean_arrival $names fast] - [mean_clock_arrival clk fast]}]
}

dict for {column pins} $macro_branches {
    set names [lmap iterm $pins {pin_name $iterm}]
    set root  [[$block findInst macro_clock_$column] findITerm A]
    set gap [delay_until $root $port_x $port_y [list column_lag $names] [expr {-$macro_advance}] \
        BUFx2_ASAP7_75t_L macro_clock_${column}_delay]
    foreach name $names {
        puts [format "Macro clocks: %s at %.1f ps, %.1f ps ahead of the registers at fast" \
            $name [arrival $name fast] [expr {[mean_clock_arrival clk fast] - [arrival $name fast]}]]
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
# flat top. Setup is repaired to 80 ps, so that the block keeps about 76 ps
# at SS for the top level's clock and for the typical-only macro views.
# From here on no cone of logic is rebuilt, since a rebuilt cone can read a
# register from more gates and take it past the 32 sinks that cloning left.
set setup_margin 80
set hold_margin  10

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_remap
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_1_cts
save_stage 4_1_cts
