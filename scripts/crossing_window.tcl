# ============================================================================
# crossing_window.tcl : crossing slack between the two clock domains
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl

set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : $flow_dir}]
# The block's own constraints, without the window that the flow repairs to
read_corner_libraries
read_db [require_file $layout_dir/final.odb]
set ::clock_tree_built 1
read_flow_constraints
read_spef [require_file $layout_dir/final.spef]

# The hold slack of each direction at FF bounds how far the clock pins may
# arrive apart at the top level; setup at SS is given beside it.
foreach {from to} {clk axi_clk axi_clk clk} {
    set figures {}
    foreach {corner side} {fast min slow max} {
        set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
            -path_delay $side -scenes $corner] 0]
        if {$path eq ""} {
            error "no crossing path from $from to $to at $corner"
        }
        lappend figures [get_property $path slack]
    }
    puts [format "Crossing: %s to %s, hold at FF %.1f ps, setup at SS %.1f ps" $from $to {*}$figures]
}
