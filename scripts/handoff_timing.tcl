# ============================================================================
# handoff_timing.tcl : worst slack at every port, one mode and corner
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl

set corner     $::env(TIMING_CORNER)
set sdc        $::env(TIMING_SDC)
set drivers    $::env(TIMING_DRIVERS)
set report     $::env(TIMING_REPORT)
set layout_dir $::env(LAYOUT_DIR)

if {$corner eq "slow"} {
    set libs $slow_libs
} elseif {$corner eq "fast"} {
    set libs $fast_libs
} else {
    error "TIMING_CORNER must be slow or fast, not $corner"
}
foreach lib $libs {
    read_liberty $lib
}
read_db [require_file $layout_dir/final.odb]

# The parasitics come before the constraints, because the block's own
# constraints time the clock trees while they are read.
read_spef [require_file $layout_dir/final.spef]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The block's own constraints place their budgets once the tree is built.
# Hand-off constraints get no such flag, and take the driving cells of the
# block's constraints (TIMING_DRIVERS), as in sign-off. A query in them that
# matches nothing stops the session, where the timer would only warn.
if {$drivers eq ""} {
    set ::clock_tree_built 1
    read_sdc [require_file $sdc]
} else {
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $query strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [strict_QUERY {*}$args]
            if {![llength $found]} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    read_sdc [require_file $sdc]

    set in [open [require_file $drivers]]
    set count 0
    foreach line [split [read $in] "\n"] {
        if {[string match "set_driving_cell *" $line]} {
            eval $line
            incr count
        }
    }
    close $in
    if {!$count} {
        error "$drivers sets no driving cell"
    }
}

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

# Inputs take the worst path that starts at the port and outputs the worst
# that ends there, so that the reset arcs count at both ends. Clock ports
# carry no data and are left out.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set ports {}
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$port ni $clock_ports} {
        lappend ports $port [get_property [get_ports $port] direction]
    }
}

proc worst {port direction side} {
    set end [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    set other "-"
    foreach path [find_timing_paths $end [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set other [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
        }
    }
    if {$worst eq ""} {
        return {none -}
    }
    return [list [format %.3f $worst] $other]
}

# Each slack is taken twice: as timed, and without the clock reconvergence
# pessimism removal (CRPR). A reference pin shares part of its clock path
# with the registers at the ports, and the credit for that shared part
# depends on where in the tree the pin sits, not on its arrival.
foreach {port direction} $ports {
    foreach {side check} {max setup min hold} {
        set timed($port,$check) [worst $port $direction $side]
    }
}
set sta_crpr_enabled 0
foreach {port direction} $ports {
    foreach {side check} {max setup min hold} {
        set plain($port,$check) [lindex [worst $port $direction $side] 0]
    }
}

set out [open $report w]
puts $out [join {port direction check slack_ps slack_without_crpr_ps other_end} "\t"]
set lines 0
foreach {port direction} $ports {
    foreach check {setup hold} {
        lassign $timed($port,$check) slack other
        puts $out [join [list $port $direction $check $slack $plain($port,$check) $other] "\t"]
        incr lines
    }
}
puts $out "end\t$lines"
close $out
puts "Port slack: $lines lines in $report"
