# ============================================================================
# crossing_window.tcl : crossing slack and clock window of the level
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl

set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : $flow_dir}]
# The block's own constraints, without the window that the flow repairs to
read_corner_libraries
read_db [require_file $layout_dir/final.odb]
set ::clock_tree_built 1
read_flow_constraints 0
read_spef [require_file $layout_dir/final.spef]

# Least window on each side, or a planted one far above any slack
set targets [dict get $crossing_targets $level]
set target_source "the least for $level"
if {[info exists ::env(CROSSING_PLANTED_TARGET)]} {
    set planted $::env(CROSSING_PLANTED_TARGET)
    if {![string is double -strict $planted]} {
        error "CROSSING_PLANTED_TARGET '$planted' is not a number of ps"
    }
    set targets [list $planted $planted]
    set target_source "the planted target"
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Worst hold at FF and setup at SS in each direction, with the start and
# end pins of each path.
foreach {from to} {clk axi_clk axi_clk clk} {
    set figures {}
    foreach {corner side check} {fast min hold slow max setup} {
        set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
            -path_delay $side -scenes $corner] 0]
        if {$path eq ""} {
            error "no crossing path from $from to $to at $corner"
        }
        set slack [get_property $path slack]
        lappend figures $slack
        set worst($check,$from) [list $slack $to \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts [format "Crossing: %s to %s, hold at FF %.1f ps, setup at SS %.1f ps" $from $to {*}$figures]
}

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------

# axi_clk late eats hold from clk and setup from axi_clk, and early the
# other two. Each side is judged as printed, to 0.1 ps.
set failures 0
foreach {side hold_from setup_from} {late clk axi_clk early axi_clk clk} target $targets {
    set hold  $worst(hold,$hold_from)
    set setup $worst(setup,$setup_from)
    if {[lindex $hold 0] <= [lindex $setup 0]} {
        lassign $hold slack to start end
        set check "hold at FF"
        set from $hold_from
    } else {
        lassign $setup slack to start end
        set check "setup at SS"
        set from $setup_from
    }
    set window [format %.1f $slack]
    puts [format "Window: axi_clk %s %s ps, set by %s from %s to %s, %s to %s" \
        $side $window $check $from $to $start $end]
    if {$window >= $target} {
        puts [format "PASS: crossing window, axi_clk %s %s ps, at least %.1f ps, %s" $side $window $target $target_source]
    } else {
        puts [format "FAIL: crossing window, axi_clk %s %s ps, under %.1f ps, %s" $side $window $target $target_source]
        incr failures
    }
}

if {$failures} {
    exit 1
}
