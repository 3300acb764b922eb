# ============================================================================
# corners.tcl : slow and fast corners for the stages after placement
# ============================================================================

# Fast corner, FF 0.77 V 25 C. The SRAM views are typical only and serve both
# corners, so their derate in the constraints doubles that of the cells.
set fast_libs {}
foreach lib $slow_libs {
    if {[string match *fakeram* $lib]} {
        lappend fast_libs $lib
    } else {
        lappend fast_libs [string map {_SS_ _FF_} $lib]
    }
}

set rc_rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Stage entry
# ----------------------------------------------------------------------------

proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# The top level may bring the two clock pins apart. The window on each side
# is the least of hold at FF in one direction and setup at SS in the other:
# axi_clk late takes hold from clk to axi_clk and setup from axi_clk to clk,
# early the other two. The crossings are repaired against the common
# uncertainty plus the level's window, which leaves them that much slack in
# sign-off.
proc set_crossing_window {} {
    lassign [dict get $::crossing_windows $::level] late early
    if {!$::crossing_repair} {
        lassign $::crossing_tree_window late early
    }
    set core [get_clocks clk]
    set axi  [get_clocks axi_clk]
    set_clock_uncertainty -hold  [expr {10 + $late}]  -from $core -to $axi
    set_clock_uncertainty -hold  [expr {10 + $early}] -from $axi  -to $core
    set_clock_uncertainty -setup [expr {30 + $late}]  -from $axi  -to $core
    set_clock_uncertainty -setup [expr {30 + $early}] -from $core -to $axi
}

# Clock wires are estimated on M5, where the tree is routed, rather than at
# the platform's blend of layers, which is nearly three times as resistive.
proc open_corners {odb {built 0}} {
    read_corner_libraries
    read_db $odb
    set ::clock_tree_built $built
    read_flow_constraints
    set_crossing_window
    set_wire_rc -clock -layer M5
}

# Once the tree is built the constraints are read again: clocks become
# propagated and the port budgets move to the mean register arrival. The
# budgets name the register nearest the mean as their reference pin, and
# pick it when they are read, so a stage reads them only once its wires are
# estimated or extracted. Read before any wire, they took a register that
# was nearest the mean without wires (142 ps at fast, against 199 ps with
# them) and the tap inputs were padded against another edge than sign-off's
# (run 015).
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_flow_constraints
    set_crossing_window
    set_tap_hold_allowance
    set_wire_rc -clock -layer M5
}

# The tap and scan inputs meet hold against a 0 ps budget, and came out up
# to 3 ps shorter at sign-off than on the flow's extracted wires (run 015).
# The flow repairs them against a budget 2 ps earlier.
proc set_tap_hold_allowance {} {
    set core_inputs [get_ports {sym_valid sym_first sym_data[*]}]
    set axi_inputs  {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        if {$chain in $::axi_chains} {
            lappend axi_inputs [get_ports "scan_in\[$chain\]"]
        } else {
            lappend core_inputs [get_ports "scan_in\[$chain\]"]
        }
    }
    set_input_delay {*}[at_mean_arrival clk]     -min -add_delay -2 $core_inputs
    set_input_delay {*}[at_mean_arrival axi_clk] -min -add_delay -2 $axi_inputs
}

proc require_file {path} {
    if {![file exists $path]} {
        error "missing input $path"
    }
    return $path
}

# Worst slack of a corner, over every path group, from the plain report.
proc corner_slack {corner side} {
    with_output_to_variable text {
        report_checks -scenes $corner -path_delay $side -format slack_only
    }
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc report_stage {name} {
    file mkdir $::flow_dir/reports
    set out [open $::flow_dir/reports/$name.rpt w]
    foreach {corner side label} {slow max setup fast max setup slow min hold fast min hold} {
        puts $out [format "%-6s %-6s worst slack %9s ps" $corner $label [corner_slack $corner $side]]
    }
    puts $out [format "all    setup  total negative slack %s ps" [lindex [with_output_to_variable t {report_tns -max}; set t] end]]
    puts $out [format "all    hold   total negative slack %s ps" [lindex [with_output_to_variable t {report_tns -min}; set t] end]]
    close $out
    set in [open $::flow_dir/reports/$name.rpt]
    puts [read $in]
    close $in
}

# Markers left by the detailed router, counted from its report.
proc report_violations {path} {
    set count 0
    if {[file exists $path]} {
        set in [open $path]
        foreach line [split [read $in] "\n"] {
            if {[string match "violation type*" [string trim $line]]} {
                incr count
            }
        }
        close $in
    }
    puts "Route: $count violations left"
    return $count
}

# The slowest path of the block runs from the history macros' read data
# into the window sums, and its clock comes through the window's gate.
proc report_window_path {label} {
    set macros [get_cells {u_window.g_history*.u_history.u_macro}]
    set sums   [get_pins -hierarchical {u_window.window_sum*/D}]
    set path [lindex [find_timing_paths -from $macros -to $sums -path_delay max -scenes slow] 0]
    if {$path eq ""} {
        error "no path from the history macros to the window sums"
    }
    puts [format "Window path %s: setup slack at slow %.1f ps to %s" $label \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
