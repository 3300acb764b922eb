# ============================================================================
# lane_paths.tcl : placed slack and wire length of the lane paths
# ============================================================================

source flow/platform.tcl
source flow/corners.tcl

set layout [expr {[info exists ::env(LANE_LAYOUT)] ? $::env(LANE_LAYOUT) : "$flow_dir/3_4_detail.odb"}]
set report [expr {[info exists ::env(LANE_REPORT)] ? $::env(LANE_REPORT) : "$flow_dir/reports/lane_paths.rpt"}]

open_corners [require_file $layout]
estimate_parasitics -placement
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Path figures
# ----------------------------------------------------------------------------

# Wire length of a path is the sum of the Manhattan distances from each
# driver pin to the load pin that the path takes.
proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        return ""
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc path_wire {path} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set here [pin_location $pin]
        if {$here eq ""} continue
        if {$previous ne "" && [sta::pin_direction $pin] eq "input"} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) \
                + abs([lindex $here 1] - [lindex $previous 1])}]
        }
        set previous $here
    }
    return [expr {$length / $dbu}]
}

set lines {}
proc path_report {label from to} {
    if {[llength $from] == 0 || [llength $to] == 0} {
        error "no pins for $label"
    }
    set paths [find_timing_paths -from $from -to $to -path_delay max -scenes slow \
        -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "no path for $label"
    }
    set worst ""
    set longest 0.0
    set total 0.0
    foreach path $paths {
        set wire [path_wire $path]
        set total [expr {$total + $wire}]
        if {$wire > $longest} {
            set longest $wire
        }
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set line [format "Lane path: %-34s %5d ends, worst setup slack at slow %7.1f ps (%s to %s, %.1f um), wire mean %.1f um, longest %.1f um" \
        $label [llength $paths] [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
        [path_wire $worst] [expr {$total / [llength $paths]}] $longest]
    puts $line
    lappend ::lines $line
}

# ----------------------------------------------------------------------------
# Read word to lane, lane to lane sum
# ----------------------------------------------------------------------------

set read_word [get_cells {u_capture.read_word_x* u_capture.read_word_y*}]
set lane_sum  [get_pins -hierarchical {u_accum.g_moment*.lane_total*/D}]

set lanes 0
while {[llength [get_cells -quiet "u_moment_array.g_lane\\\[$lanes\\\].u_lane.*"]] > 0} {
    incr lanes
}
if {$lanes == 0} {
    error "no lane registers found"
}

for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_cells [get_cells "u_moment_array.g_lane\\\[$lane\\\].u_lane.*"]
    set lane_data  [get_pins -quiet -of_objects $lane_cells -filter "direction == input && name == D"]
    path_report "read word to lane $lane" $read_word $lane_data
    path_report "lane $lane to lane sum" $lane_cells $lane_sum
}

set line [format "Lane path: worst setup slack of the placed block at slow %.1f ps" [corner_slack slow max]]
puts $line
lappend lines $line

file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines "\n"]
close $out
