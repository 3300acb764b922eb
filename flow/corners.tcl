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

# Clock wires are estimated on M5, where the tree is routed, rather than at
# the platform's blend of layers, which is nearly three times as resistive.
proc open_corners {odb {built 0}} {
    read_corner_libraries
    read_db $odb
    set ::clock_tree_built $built
    read_flow_constraints
    set_wire_rc -clock -layer M5
}

# Once the tree is built the constraints are read again: clocks become
# propagated and the port budgets move to the mean register arrival.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_flow_constraints
    set_wire_rc -clock -layer M5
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
